# Port buffers across the hierarchy.
#
# Every port of dedup_top that switches must meet a buffer. The top's stream, scan and decision ports that go
# straight into a partition meet the partition's own port buffer, which the sign-off command cannot see in the
# partition's abstract. This script reads both final databases and judges each switching port of the top:
#   - its net at the top connects to nothing but one buffer of the top, or
#   - its net at the top connects to nothing but partition pins, and inside the partition that pin's net
#     connects to nothing but one buffer, no farther from the pin than max_distance_um.
# A buffer is a BUF or an HB (delay) cell. Clock ports are left out (their trees are judged elsewhere); supply ports and ports tied to a constant are
# left out as ports that do not switch.
#
# The router reads one database a session, so the script runs twice: PHASE=partition reads the partition and
# writes TABLE, a line a pin; PHASE=top reads TABLE and the top. Inputs: TOP_DIR, PORT_DIR (build folders of the
# two levels); STAGE (default 6_final); LIMITS (optional file of key = number lines: max_distance_um).

set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set limits [dict create max_distance_um 30]   ;# about 6 fF of wire inside the partition

proc finish {failed} {
    puts [expr {$failed ? "PORT_BUFFERS FAIL" : "PORT_BUFFERS PASS"}]
    exit [expr {$failed ? 1 : 0}]
}

if {[info exists ::env(LIMITS)]} {
    if {![file exists $::env(LIMITS)]} {
        puts "missing limits file $::env(LIMITS)"
        finish 1
    }
    set channel [open $::env(LIMITS)]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*([A-Za-z_.]+)\s*=\s*([-+0-9.eE]+)\s*$} $line -> key value]} {
            if {![dict exists $limits $key]} {
                puts "unknown limit $key in $::env(LIMITS)"
                finish 1
            }
            dict set limits $key $value
        } elseif {![regexp {^\s*(#.*)?$} $line]} {
            puts "unreadable line in $::env(LIMITS): $line"
            finish 1
        }
    }
    close $channel
}
set max_distance [dict get $limits max_distance_um]

foreach variable {TOP_DIR PORT_DIR PHASE TABLE} {
    if {![info exists ::env($variable)]} {
        puts "missing $variable"
        finish 1
    }
}
set top_database [file normalize $::env(TOP_DIR)]/$stage.odb
set port_database [file normalize $::env(PORT_DIR)]/$stage.odb
foreach database [list $top_database $port_database] {
    if {![file exists $database]} {
        puts "missing database $database"
        finish 1
    }
}

proc is_buffer {master} {
    return [regexp {^(BUF|HB)} [$master getName]]
}

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc switching_nets {block} {
    # Clock ports are those whose nets reach a register's or macro's clock pin directly or through the tree; at
    # both levels they are named *clk.
    set result {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[string match *clk [$bterm getName]]} {
            continue
        }
        lappend result $bterm $net
    }
    return $result
}

# PARTITION
# For each switching pin of the partition: the buffer it meets, and the distance from the pin's centre to the
# buffer's nearest pin on that net, in um.
if {$::env(PHASE) eq "partition"} {
read_db $port_database
set port_block [ord::get_db_block]
set micron [$port_block getDbUnitsPerMicron]
set partition_pins [dict create]
set partition_failed 0
set partition_worst 0.0
foreach {bterm net} [switching_nets $port_block] {
    set iterms [$net getITerms]
    set name [$bterm getName]
    if {[llength $iterms] != 1 || ![is_buffer [[[lindex $iterms 0] getInst] getMaster]]} {
        dict set partition_pins $name "no single buffer ([llength $iterms] cells on the net)"
        continue
    }
    set iterm [lindex $iterms 0]
    lassign [box_centre [$bterm getBBox]] pin_x pin_y
    lassign [box_centre [$iterm getBBox]] cell_x cell_y
    set distance [expr {(abs($pin_x - $cell_x) + abs($pin_y - $cell_y)) / double($micron)}]
    set partition_worst [expr {max($partition_worst, $distance)}]
    if {$distance > $max_distance} {
        dict set partition_pins $name [format "buffer %.1f um from the pin (at most %.1f)" $distance $max_distance]
    } else {
        dict set partition_pins $name ok
    }
}
set partition_bad 0
dict for {name state} $partition_pins {
    if {$state ne "ok"} {
        incr partition_bad
    }
}
puts [format "dedup_port: %d switching pins, %d without a near buffer of their own, farthest buffer %.1f um" \
    [dict size $partition_pins] $partition_bad $partition_worst]
set channel [open $::env(TABLE) w]
dict for {name state} $partition_pins {
    puts $channel [list $name $state]
}
close $channel
finish 0
}
if {$::env(PHASE) ne "top"} {
    puts "unknown PHASE $::env(PHASE)"
    finish 1
}
if {![file exists $::env(TABLE)]} {
    puts "missing table $::env(TABLE)"
    finish 1
}
set partition_pins [dict create]
set channel [open $::env(TABLE)]
foreach line [split [read $channel] "\n"] {
    if {$line eq ""} {
        continue
    }
    if {[catch {llength $line} count] || $count != 2} {
        puts "unreadable line in $::env(TABLE): $line"
        finish 1
    }
    dict set partition_pins {*}$line
}
close $channel
if {[dict size $partition_pins] == 0} {
    puts "empty table $::env(TABLE)"
    finish 1
}

# TOP
read_db $top_database
set top_block [ord::get_db_block]
set counts [dict create top_buffer 0 partition_buffer 0]
set failures {}
foreach {bterm net} [switching_nets $top_block] {
    set name [$bterm getName]
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
        lappend failures "$name: connects to nothing"
        continue
    }
    if {[llength $iterms] == 1 && [is_buffer [[[lindex $iterms 0] getInst] getMaster]]} {
        dict incr counts top_buffer
        continue
    }
    set reason ""
    foreach iterm $iterms {
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master getName] ne "dedup_port"} {
            set reason "meets [$master getName] [[$iterm getInst] getName]/$pin"
            break
        }
        if {![dict exists $partition_pins $pin]} {
            set reason "partition pin $pin is not a switching pin of dedup_port"
            break
        }
        if {[dict get $partition_pins $pin] ne "ok"} {
            set reason "[[$iterm getInst] getName]/$pin: [dict get $partition_pins $pin]"
            break
        }
    }
    if {$reason eq ""} {
        dict incr counts partition_buffer
    } else {
        lappend failures "$name: $reason"
    }
}
set total [expr {[dict get $counts top_buffer] + [dict get $counts partition_buffer] + [llength $failures]}]
puts [format "dedup_top: %d switching ports; %d meet a buffer of the top, %d a partition's own port buffer, %d neither" \
    $total [dict get $counts top_buffer] [dict get $counts partition_buffer] [llength $failures]]
foreach failure [lrange $failures 0 19] {
    puts "  fail $failure"
}
if {[llength $failures] > 20} {
    puts "  ... and [expr {[llength $failures] - 20}] more"
}
finish [expr {[llength $failures] > 0 || $total == 0}]
