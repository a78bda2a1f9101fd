set source $::env(SPARE_DB)
set copy $::env(SPARE_COPY)
if {[file normalize $copy] eq [file normalize $source]} {
    error "the edited copy would replace $source"
}
read_db $source
set block [ord::get_db_block]

# Spare cells and tie nets are dont_touch, which the database enforces on every edit, so a case clears the flag
# on what it edits and sets it again where the object stays.
proc first_spare {pattern} {
    set names {}
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    if {[llength $names] == 0} {
        error "no spare cell matches $pattern"
    }
    return [$::block findInst [lindex [lsort -dictionary $names] 0]]
}

source $::env(SPARE_EDIT)
file mkdir [file dirname $copy]
write_db $copy
puts "wrote $copy"
