# Supply connection check

# Stop when any supply pin of any instance is left off the grid.
proc check_supply {stage} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$unconnected < 10} {
          puts "$stage: [$inst getName] [[$iterm getMTerm] getName] is unconnected"
        }
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    error "$stage: $unconnected supply pins are unconnected"
  }
  puts "$stage: every supply pin is connected"
}
