# The first spare in use, by name, loses the net at its first input that the change connected.
set names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_i[0-9]{2}_} $name] || [regexp {_tie(lo|hi)[0-9]+$} $name]} {
        continue
    }
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend names $name
    }
}
if {[llength $names] == 0} {
    error "no spare in use: the database is not one of a metal-only change"
}
set spare [$block findInst [lindex [lsort -dictionary $names] 0]]

set pin NULL
foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![string match spare_tie_* [$net getName]]} {
        set pin $iterm
        break
    }
}
if {$pin eq "NULL"} {
    error "[$spare getName] has no input on a net of the change"
}
set net_flag [$net isDoNotTouch]
$net setDoNotTouch 0
$spare setDoNotTouch 0
$pin disconnect
$net setDoNotTouch $net_flag
$spare setDoNotTouch 1
puts "disconnected [$spare getName]/[[$pin getMTerm] getName] from [$net getName]"
