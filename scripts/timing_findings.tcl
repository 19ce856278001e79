# What check_setup finds, one line a kind and object, sorted, so that two
# sessions can be compared line by line.
proc timing_findings {} {
  set kinds {
    no_input_delay {1 0 0 0 0 0 0}
    no_output_delay {0 1 0 0 0 0 0}
    multiple_clock {0 0 1 0 0 0 0}
    no_clock {0 0 0 1 0 0 0}
    unconstrained_endpoint {0 0 0 0 1 0 0}
    loop {0 0 0 0 0 1 0}
    generated_clock {0 0 0 0 0 0 1}
  }
  set lines {}
  foreach {kind flags} $kinds {
    foreach finding [sta::check_timing_cmd {*}$flags] {
      foreach object [lrange $finding 1 end] {
        lappend lines "$kind\t$object"
      }
    }
  }
  set text [join [lsort -unique $lines] "\n"]
  return [expr {$text eq "" ? "" : "$text\n"}]
}
