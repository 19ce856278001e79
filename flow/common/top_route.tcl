# PARTITION KEEP-OUTS
# The partitions own M1 to M6 under their outlines, and the top's signals
# keep off M7 over them as well. A strip along each edge stays open so that
# the router reaches the pins at the outline.
proc partition_keepouts {layers {edge 0.2}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set margin [expr {round($edge * $dbu)}]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach name $layers {
      odb::dbObstruction_create $block [$tech findLayer $name] \
        [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
        [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]
      incr count
    }
  }
  puts "Routing: $count keep-outs over the partitions"
}

proc release_partition_keepouts {} {
  set removed 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
  puts "Routing: $removed keep-outs removed"
}
