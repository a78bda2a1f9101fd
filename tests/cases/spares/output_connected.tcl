# The first spare inverter also drives the net at the D pin of a functional flip-flop.
set spare [first_spare {^spare_i[0-9]{2}_inv[0-9]+$}]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set net [[$inst findITerm D] getNet]
        break
    }
}
$spare setDoNotTouch 0
[$spare findITerm Y] connect $net
$spare setDoNotTouch 1
puts "connected [$spare getName]/Y to [$net getName]"
