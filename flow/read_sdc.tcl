# Read constraints

# Read each SDC and stop on a name that matches nothing, because such a
# constraint silently times nothing.
proc read_constraints {files} {
  foreach file $files {
    utl::teeStringBegin
    read_sdc $file
    set output [utl::teeStringEnd]
    if {[regexp -line {^\[WARNING STA-\d+\].*(not found|matches nothing|no .* match).*$} $output line]} {
      error "sdc: $file: $line"
    }
  }
}
