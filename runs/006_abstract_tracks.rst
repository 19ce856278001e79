006: partition abstract and the top's M6 tracks
===============================================

``write_abstract_lef`` grows each layer's shapes until they merge. On the
routed port partition its M6 obstructions covered 342 of the 347 tracks that
the top reserves over the partition, so the top's router could not have used
them for the clock and the broadcast.

.. list-table::
   :header-rows: 1

   * - Abstract
     - M6 obstruction rectangles
     - Reserved tracks within a spacing of one
     - Size
   * - default growth
     - 524
     - 342 of 347
     - 0.6 MB
   * - ``-bloat_factor 0``
     - 956
     - 0
     - 21.5 MB
   * - default, M6 replaced by the exact signal metal
     - 4,086
     - 0
     - 0.7 MB

The view script now keeps the default abstract and replaces its M6
obstructions by the exact M6 wires and via pads of the signal nets. The
supply straps stay pins on M6. ``afd_fair`` gives 4,367 rectangles and none
of its 225 reserved tracks is touched.

The Liberty views are written from ``final.odb`` with extracted parasitics,
one corner a session, with the tree built and ``set_driving_cell`` ignored.

Pin edges
---------

The top's detailed route then stalled at markers beside two pins of every
``afd_port`` copy and at both edges of ``u_fair``: the grown M5 obstruction
along the pin edge (``RECT 40.656 0 53.448 0.227`` in ``afd_port``) covered
several pins at once, so a top wire that ends on a pin stood too close to
the obstruction beside it. M5 is now exact within 1 um of the die edges too,
and the grown M5 shapes are cut back out of that band. No M5 obstruction of
either abstract now spans two pins (before: the one above and others like
it). Both abstracts read back in the router with their 307 and 231 pins. The
top has not been routed on them yet.
