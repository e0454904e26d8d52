read_db $::env(SIZES_DB)
set block [ord::get_db_block]
set out [open $::env(SIZES_CELLS) w]

# INSTANCES AND PINS
# One I line for each instance, then one P line for each signal pin on a net.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out "I\t[$inst getName]\t[$master getName]\t[$master getType]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    puts $out "P\t[$inst getName]\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[$net getName]"
  }
}

# PORTS
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  puts $out "B\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
}

close $out
puts "Cells written: [llength [$block getInsts]] instances of [$block getName]"
