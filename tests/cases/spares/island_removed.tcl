# The first island by name loses every cell and tie net.
regexp {^spare_(i[0-9]{2})_} [[first_spare {^spare_i[0-9]{2}_}] getName] -> island
foreach net [$block getNets] {
    if {[string match spare_tie_${island}_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}
set removed 0
foreach inst [$block getInsts] {
    if {[string match spare_${island}_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
foreach net [$block getNets] {
    if {[string match spare_tie_${island}_* [$net getName]]} {
        odb::dbNet_destroy $net
    }
}
puts "removed island $island, $removed cells"
