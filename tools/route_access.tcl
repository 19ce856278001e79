# DETAILED ROUTING WITH PIN ACCESS RELEASED
# laypnr's detailed_route stops when a pin has no access point, which on a
# routed block can happen at a pin whose neighbours' wires stand. Its
# message names each such pin ("No access point for INST/PIN"); the pins are
# handed to the command prefix $release, which makes room around them, and
# routing runs again, at most $rounds times. Any other stop, or a stop
# whose pins can't be read, is an error.
proc detailed_route_releasing {route_args release rounds} {
  set log [file join $::env(BUILD_DIR) detailed_route_round.log]
  for {set round 1} {$round <= $rounds} {incr round} {
    if {![catch {tee -file $log [linsert $route_args 0 detailed_route]} message]} {
      return
    }
    set file [open $log]
    set text [read $file]
    close $file
    set pins {}
    foreach {line pin} [regexp -all -inline {No access point for (\S+)} $text] {
      lappend pins [string trimright $pin .]
    }
    set pins [lsort -unique $pins]
    if {$pins eq {} || ![string match *DRT-0073* $message]} {
      error "detailed routing stopped, and not for pin access: $message"
    }
    puts "Routing round $round stopped with [llength $pins] pins without access: $pins"
    {*}$release $pins
  }
  error "detailed routing: pins still without access after $rounds rounds"
}
