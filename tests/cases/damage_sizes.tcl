read_db $::env(SIZES_DB)
set block [ord::get_db_block]

# 200 hold buffers under a name that no class of the count knows
set renamed 0
foreach inst [$block getInsts] {
  if { $renamed < 200 && [regexp {^hold\d+$} [$inst getName]] } {
    $inst rename eco_fix_$renamed
    incr renamed
  }
}
puts "Damaged: $renamed hold buffers renamed eco_fix_*"

write_db $::env(SIZES_DAMAGED)
