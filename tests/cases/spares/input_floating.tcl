# The first spare NAND2 loses the tie on its A input.
set spare [first_spare {^spare_i[0-9]{2}_nand2[0-9]+$}]
set pin [$spare findITerm A]
set net [$pin getNet]
$net setDoNotTouch 0
$spare setDoNotTouch 0
$pin disconnect
$net setDoNotTouch 1
$spare setDoNotTouch 1
puts "disconnected [$spare getName]/A"
