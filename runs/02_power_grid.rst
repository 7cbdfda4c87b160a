======================================
Run 02: Metal5 straps in the core grid
======================================

The first grid with Metal5 horizontal straps across the core stopped at the
floorplan with unrepaired channels.

::

  [WARNING PDN-0178] Remaining channel (10.0800, 215.2400) - (2387.5200, 230.8000) on Metal1 for nets: VSS
  [WARNING PDN-0178] Remaining channel (10.0800, 241.7000) - (2387.5200, 257.2600) on Metal1 for nets: VDD
  [ERROR PDN-0179] Unable to repair all channels.

Metal1 rails and Metal5 straps both run horizontally. A rail that lies under
a Metal5 strap has every crossing with TopMetal1 under that strap, so it gets
no via stack: a stack would short to a strap of the other net, and the grid
generator does not stack through a grid shape of its own net. Each such rail
is left floating, and the channel repair runs into the same blockage. A
Metal1 to Metal5 connect makes the grid build, but lays a via bar the length
of the core under each strap, which would cut every vertical route there.

The Metal5 straps now stand midway between two rails and join TopMetal1 at
every crossing, and the TopMetal1 offset is chosen from the floorplan to keep
clear of rail and strap ends (``flow/pdn.tcl``). The grid then builds with no
warning and passes ``check_power_grid`` on VDD and VSS.

===========================================  =========  ==========
Figure                                       Before     After
===========================================  =========  ==========
core Metal5 straps                           none       2 um, 75.6 um pitch
Metal5 tracks taken, core outside SRAMs      0%         6.2%
static IR drop, worst rail (estimate)        n/a        0.46%
===========================================  =========  ==========

The IR figure is an estimate from ``flow/pdn_ir.tcl`` on the placed design at
four tables, with vectorless power of 172 mW at the typical corner and feed
points where TopMetal2 straps every 150 um per net are assumed to cross the
block's TopMetal1 straps. Sign-off's own IR check on the routed design has
not been run.

A later outline put the SRAM edges where no strap offset kept clear of them,
and the grid script stopped with its own error. The SRAM column pitch was then
made a whole number of 151.2 um (commit 8557b4d), which puts every SRAM edge
at one of two places in the strap period.
