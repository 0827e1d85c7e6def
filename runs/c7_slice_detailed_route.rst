Slice, detailed route
=====================

Run c7 routed the slice globally with the overflow allowed (365 edges, 5 at
most on one) and gave it to the detailed router. Violations fell from 49,374
after the first pass to 26,997, 18,405 and then stayed near 16,700 for three
more passes of 12 to 18 minutes each::

  Viol/Layer      M2     V2     M3     V3     M4     V4     M5    V5    M6
  CutSpcTbl        0      0      0    782      0    548      0   159     0
  Metal Spacing  311      0    982      0    334      0    234     0    72
  Short         1315    162   1555     65   1452     47    571    30    99
  eolKeepOut    1560      0   1797      0   2861      0   1300     0   315

The global router's congestion report put 240 of its 365 overflowing edges
between x = 100 and 140 um and y = 110 and 123 um, just inside the
spine-side edge. The 1,496 spine-side pins sat two tracks apart, gathered over
their cells: up to 139 M3 pins and 105 M5 pins in one 10 um stretch, with
their port buffers and the hold buffers of the bus inputs beside them. The
run was stopped after the fifth pass.

Run c8 places the slice's pins four tracks apart, which spreads them over the
whole edge, and gives the clock pin the size of the others (run t10).
