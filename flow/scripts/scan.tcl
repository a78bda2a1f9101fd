proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no cell $name in the libraries"
    }
    return $master
}

proc scan_enable_net {} {
    set net [[ord::get_db_block] findNet scan_en]
    if {$net eq "NULL"} {
        error "the netlist has no scan_en net"
    }
    return $net
}

# FLOP SWAP
# Each DFFHQNxN becomes the SDFHxN of the same flavour. Instance names stay, so the registers keep their RTL names.
proc scan_swap_flops {} {
    set block [ord::get_db_block]
    set scan_enable [scan_enable_net]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
            continue
        }
        set scan_master [find_master SDFHx${drive}_ASAP7_75t_$flavour]
        set name [$inst getName]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        if {$status ne "NONE"} {
            $scan_flop setLocation {*}$location
            $scan_flop setOrient $orient
            $scan_flop setPlacementStatus $status
        }
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops"
    return $swapped
}

# CLOCK GATE TEST ENABLE
proc scan_connect_clock_gates {} {
    set scan_enable [scan_enable_net]
    set gates 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set test_enable [$inst findITerm SE]
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr gates
    }
    puts "scan: SE of $gates clock gates on scan_en"
    remove_dangling_ties
    return $gates
}

# Tie cells and buffers that drove the tied test enables and scan outputs now drive nothing.
proc remove_dangling_ties {} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![regexp {^(TIE|BUF|HB|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            set outputs 0
            set loads 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                incr outputs
                set net [$iterm getNet]
                if {$net ne "NULL"} {
                    incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
                }
            }
            if {$outputs > 0 && $loads == 0} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$iterm isOutputSignal]} {
                        $iterm disconnect
                        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                            odb::dbNet_destroy $net
                        }
                    }
                }
                odb::dbInst_destroy $inst
                incr removed
                set found 1
            }
        }
    }
    if {$removed > 0} {
        puts "scan: removed $removed cells that drove nothing"
    }
}

# CLOCK DOMAINS
# A flop's domain is the clock port that its clock pin traces back to, through clock gates and buffers.
proc clock_root {net} {
    global clock_root_cache
    set id [$net getId]
    if {[info exists clock_root_cache($id)]} {
        return $clock_root_cache($id)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set source_pin ""
            if {[string match ICG* [[$driver getMaster] getName]]} {
                set source_pin CLK
            } else {
                set inputs {}
                foreach term [$driver getITerms] {
                    if {[$term isInputSignal]} {
                        lappend inputs [[$term getMTerm] getName]
                    }
                }
                if {[llength $inputs] == 1} {
                    set source_pin [lindex $inputs 0]
                }
            }
            if {$source_pin ne ""} {
                set source_net [[$driver findITerm $source_pin] getNet]
                if {$source_net ne "NULL"} {
                    set root [clock_root $source_net]
                }
            }
        }
    }
    set clock_root_cache($id) $root
    return $root
}

# CHAIN STITCHING
# Flops are ordered by clock domain, then along serpentine bands across the core, and each order is cut into
# one piece per chain. The scan ports are timed on the port clock domain in the functional mode, so every chain
# starts and ends with a piece of that domain and carries the other domains in between. A lockup latch on the
# launching clock is put wherever a chain changes domain.
proc split_evenly {items count} {
    set pieces {}
    set total [llength $items]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set length [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
        lappend pieces [lrange $items $start [expr {$start + $length - 1}]]
        incr start $length
    }
    return $pieces
}

# Domain rank first, then band, then position along the band.
proc location_order {flops} {
    return [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 3 $flops]]]
}

proc port_center {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The keyed flop of the given list that stands nearest to a point, left out of the list by the caller.
proc nearest_flop {flops point first_stage_pattern} {
    lassign $point px py
    set best -1
    set best_distance 0
    set index 0
    foreach flop $flops {
        set inst [lindex $flop 4]
        if {![string match $first_stage_pattern [$inst getName]]} {
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        incr index
    }
    return $best
}

proc scan_stitch_chains {chain_count chain_limit band_height lockup_master_name first_stage_pattern port_domain
                         {ends_at_ports 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {int($band_height * $dbu)}]
    set lockup_master [find_master $lockup_master_name]

    # A synchroniser's first stage may feed only its second stage, so the second stage is left out of the
    # ordering and stitched right behind its first stage.
    set follower {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && [string match $first_stage_pattern [$inst getName]]} {
            set partner [$block findInst [string map {stage1_q stage2_q} [$inst getName]]]
            if {$partner ne "NULL" && [string match SDFH* [[$partner getMaster] getName]]} {
                dict set follower [$inst getName] $partner
            }
        }
    }
    set followers [lmap partner [dict values $follower] {$partner getName}]

    set flops {}
    set per_domain {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [$inst getName] in $followers} {
            continue
        }
        set domain [clock_root [[$inst findITerm CLK] getNet]]
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend flops [list $domain $row $along $inst]
        dict incr per_domain $domain
    }
    set total [llength $flops]
    if {$total < $chain_count} {
        error "scan: $total flops for $chain_count chains"
    }
    set domain_rank {}
    set rank 0
    foreach {domain count} [lsort -stride 2 -index 1 -integer -decreasing $per_domain] {
        dict set domain_rank $domain [incr rank]
    }
    set home {}
    set others {}
    foreach flop $flops {
        set keyed [list [dict get $domain_rank [lindex $flop 0]] {*}$flop]
        if {[lindex $flop 0] eq $port_domain} {
            lappend home $keyed
        } else {
            lappend others $keyed
        }
    }

    # END FLOPS
    # Where scan ports get a fifth of the core period in the functional mode, each chain starts at the home flop
    # nearest its scan_in pin and ends at the one nearest its scan_out pin. The rest of the chain may be far away,
    # since a flop-to-flop scan path has the whole period.
    set heads {}
    set tails {}
    for {set chain 0} {$ends_at_ports && $chain < $chain_count} {incr chain} {
        foreach {direction ends} {in heads out tails} {
            set bterm [$block findBTerm "scan_${direction}\[$chain\]"]
            if {$bterm eq "NULL"} {
                error "scan: no port scan_${direction}\[$chain\]"
            }
            set index [nearest_flop $home [port_center $bterm] $first_stage_pattern]
            if {$index < 0} {
                error "scan: no flop of $port_domain for the end of chain $chain"
            }
            lappend $ends [lindex $home $index]
            set home [lreplace $home $index $index]
        }
    }

    set home_pieces [split_evenly [location_order $home] $chain_count]
    set other_pieces [split_evenly [location_order $others] $chain_count]

    set lockups 0
    set longest 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set home_piece [lindex $home_pieces $chain]
        set half [expr {[llength $home_piece] / 2}]
        set members [concat [lrange $heads $chain $chain] [lrange $home_piece 0 [expr {$half - 1}]] \
            [lindex $other_pieces $chain] [lrange $home_piece $half end] [lrange $tails $chain $chain]]
        set length [llength $members]
        if {$length > $chain_limit} {
            error "scan: chain $chain has $length flops, over the limit of $chain_limit"
        }
        set longest [expr {max($longest, $length)}]

        # The chain must not end on a synchroniser's first stage, so such a flop trades places with the nearest
        # earlier one.
        set last [expr {$length - 1}]
        for {set index $last} {$index >= 0} {incr index -1} {
            if {![string match $first_stage_pattern [[lindex $members $index 4] getName]]} {
                break
            }
        }
        if {$index < 0} {
            error "scan: chain $chain holds only synchroniser first stages"
        }
        if {$index != $last} {
            set tail [lindex $members $index]
            set members [lreplace $members $index $index]
            lappend members $tail
        }

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "scan: no port scan_in\[$chain\] or scan_out\[$chain\]"
        }
        set previous_net [$scan_in getNet]
        set previous_domain ""
        set previous_clock ""
        set previous_inst ""
        set stitched {}
        foreach member $members {
            lappend stitched $member
            set name [[lindex $member 4] getName]
            if {[dict exists $follower $name]} {
                lappend stitched [lreplace $member 4 4 [dict get $follower $name]]
            }
        }
        set longest [expr {max($longest, [llength $stitched])}]
        if {[llength $stitched] > $chain_limit} {
            error "scan: chain $chain has [llength $stitched] flops, over the limit of $chain_limit"
        }
        foreach member $stitched {
            lassign $member rank domain row along inst
            if {$previous_domain ne "" && $domain ne $previous_domain} {
                set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
                [$latch findITerm D] connect $previous_net
                [$latch findITerm CLK] connect $previous_clock
                set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
                [$latch findITerm Q] connect $latch_net
                lassign [$previous_inst getLocation] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                set previous_net $latch_net
                incr lockups
            }
            [$inst findITerm SI] connect $previous_net
            set output [$inst findITerm QN]
            set previous_net [$output getNet]
            if {$previous_net eq "NULL"} {
                set previous_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
                $output connect $previous_net
            }
            set previous_domain $domain
            set previous_clock [[$inst findITerm CLK] getNet]
            set previous_inst $inst
        }
        $scan_out disconnect
        $scan_out connect $previous_net
    }
    remove_dangling_ties
    puts "scan: [expr {$total + [dict size $follower]}] flops in $chain_count chains, longest $longest, $lockups lockup latches"
    foreach {domain count} $per_domain {
        puts "scan: domain $domain $count flops"
    }
    return $longest
}
