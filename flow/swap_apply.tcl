# Threshold voltage swaps applied to a routed database

# Apply the swap list to the routed database
# The swap stage extracts its session's database, which drops the router's
# patches, so the list is applied here to a database read fresh.
read_db $::env(SWAP_SOURCE)
set block [ord::get_db_block]
set handle [open $::env(SWAP_CELLS)]
set count 0
foreach line [split [read $handle] \n] {
  if {$line eq ""} {
    continue
  }
  # Instance names keep their escapes, so the line is not read as a list.
  regexp {^(\S+)\s+(\S+)$} $line -> name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "swap: no instance $name or master $master_name"
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    $inst swapMaster $master
    incr count
  }
}
close $handle
puts "swap: $count instances swapped in $::env(SWAP_SOURCE)"
write_db $::env(SWAP_OUTPUT)
