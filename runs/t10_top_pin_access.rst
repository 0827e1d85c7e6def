Top, detailed route stopped at pin access
=========================================

Run t10 took the top through its clock tree (9,009 hold buffers stopped
repair at the default buffer share, RSZ-0060, so hold repair now allows 60%)
and global route, and the detailed router stopped in pin access::

  [ERROR DRT-0073] No access point for u_slice0/bus0_data[345] (pwo_slice).
  [ERROR DRT-0073] No access point for u_slice4/bus0_data[345] (pwo_slice).

The router reports one slice of each orientation, so every slice had the
fault. Pin access alone, run on the top's global-route database with copies
of the slice view, narrowed it down:

============================================================  ===============
slice view                                                    first failure
============================================================  ===============
as written                                                    bus0_data[345]
bus0_data[345] moved 72 tracks east                           bus1_data[259]
both neighbours of clk moved                                  clk
clk as a 24 x 84 nm pin on the same track                     none
============================================================  ===============

The slice's floorplan places ``clk`` as a 48 nm wide, 400 nm deep M5 pin,
and ``place_pins`` packed the bus pins 60 nm from its edges. No access point
on the clock pin was legal, and the router's choices for it then blocked both
neighbours. Moving the slice or removing top cells and the clock net near the
pin changed nothing.

The slice's ECO stage now reshapes ``clk`` into a 24 x 84 nm pin on the same
track (``flow/eco.tcl``) and routes its net again, and the top (run t11)
starts again from its floorplan on a slice view with that pin.
