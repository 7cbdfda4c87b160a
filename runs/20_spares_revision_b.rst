=====================================================
Run 20: Spare cells of release 1.2 and revision B
=====================================================

Release 1.2 adds 50 spare-cell clusters to the base layers of release 1.1
(specification 9.1), and revision B changes the function by metal alone on
the kit-update ECO's layout (specification 9.2 and 9.3). This record is the
work on the working build that led to the closing run (run 21): the layouts
of commits 19d4605 to dbaa890 with ``make gds``, ``make eco_gds`` and ``make
metal_gds`` at ``NUM_CORES=4``, judged by sign-off runs of every check but
the DRC deck (``--only`` with all other checks, ``-j 4`` to ``-j 8``).

Spare cells
===========

``flow/spare_cells.tcl`` runs after global placement and reported::

  spare cells: 50 clusters of 13 cells on a 11 x 7 grid, 8346 um2, 1.16% of 716688 um2

After legalization every spare cell stands within 36.5 um (Manhattan,
lower-left corner) of its cluster's grid point. The picture below, drawn by
``make picture_spares`` from the block's final layout of run 21, shows the
SRAMs and the clusters alone.

.. image:: ../doc/images/stubcomp_spares.png

The first layout failed the own floorplan check (``FAIL chains: 50 scan
flops on no chain``), which counted the spare flops. The check and the scan
trace now leave out a ``spare_*`` flop only while its clock pin is on a low
tie net, and both fail on a spare whose clock tie became a buffer (design
review S3). The layout checks with no other change:

==========================  ==============  ==============  ================
Figure                      stubcomp 1.1    stubcomp 1.2    stubcomp_eco 1.2
==========================  ==============  ==============  ================
setup, slow (ns)            +0.943          +1.170          +0.817
hold, fast (ns)             +0.047          +0.062          +0.072
power (mW)                  23.25           22.99           23.19
cell area (um2)             717,993         725,720         727,460
clock tree buffers          1,537           1,193           1,193
==========================  ==============  ==============  ================

Every check run passed at both levels but ``record``, whose figures moved
(setup +1.170 against a recorded +0.943). The spare cells took 0.09 uW in
all (650 instances, ``power/instances.tsv`` of the block's run, summed by
``scripts/power_units.py``): their inputs are tied, so they only leak. The
tree builder's plan is that of release 1.1; it built 1,193 buffers on this
placement against 1,537 on release 1.1's.

Revision B mapping
==================

``eco/metal_map.py`` compares the 159 registers of the register file in the
kit-update ECO's netlist with the patched RTL's synthesis. 82 differ: the 80
counter bits and ``acc_rdata[0]`` and ``acc_rdata[1]``. The first version
drew every leaf bit at random with a probability of 0.05, 0.5 or 0.95. It
saw only the two read data bits change, because a counter's 16 bits were
almost never all ones together. With one level per group of vectors it saw
all 82, but chose a multiplexer for counter 0's bit 15 that matched on every
vector drawn. The sign-off's ``equiv`` failed on that layout::

  FAIL  equiv        5 of 6 items passed, 81 s
          fail registers: 1 of 5383 registers' next states differ from the synthesised netlist:
               u_reg_file.gen_counter[0].gen_register.value[15]

A clear needs one exact address and the write strobe, which that draw
hardly gave. Buses are now drawn as words (small values, values just below
all ones, random words), the mapping is checked again on a second draw,
and counter 0's bit 15 takes an OAI21 and an inverter. The failing case
(``make metal_map_bad``) first passed, since a bus with a single bit above
index 0 in a cone was never driven to one; that was fixed before it was
committed, and the case now fails as it must. The mapping:

=============================  ==================================================
Change                         Cells
=============================  ==================================================
saturation terms removed       15 input pins tied: 10 mend 7 counter bits each,
                               5 mend one
counter bit 15, 5 counters     a spare AOI21 or OAI21 and one or two inverters
                               fed from the bit's own cone
ID bits 0 and 1                a spare AOI21 and an inverter each, fed by the
                               access start and the ID address decode
spare gates used               14 of 650 (5 AOI21, 2 OAI21, 7 inverters), in
                               clusters 05 to 08, 17 and 18
=============================  ==================================================

Revision B layout
=================

``eco/metal.tcl`` reconnects 22 edits with no cell added, moved or resized
(it checks every instance's master, place and orientation), and routes the
52 nets whose pins changed. The router moved a few neighbours too, 59 nets
in all. Three ways of holding Metal4 and Metal5 were tried, each judged by
``eco/mask_diff.py`` against the start:

=============================================  =============  =====================
Routing of the changed nets                    Nets changed   Metal4 / Metal5 items
=============================================  =============  =====================
no layer range, first mapping                  53             264 / 73
no layer range, final mapping                  59             318 / 114
detailed router's top layer Metal3             11,782         45,452 / 12,391
global route Metal2 to Metal3 only             59             354 / 121
Metal4 and Metal5 capacity 0 in global route   58             322 / 123
=============================================  =============  =====================

The detailed router treats every existing wire above its top layer as a
violation (164,489 left after two passes), and neither global-route setting
kept the router off the upper layers. The layout keeps no layer range; the
last row is the layout of run 21's commit. The
changed masks are Metal1 to Metal5 and Via1 to Via4; TopVia1 and TopMetal1
are held, and TopMetal2 is the chip's. Holding Metal4 and Metal5 would need
every other net made special in a scratch session and the new wiring
spliced back, which was not tried.

On the last working layout the sign-off of ``stubcomp_metal`` with every
check but the DRC deck passed all of them but ``record``, which had no row
yet: ``frozen`` (base layers 0 changes), ``equiv`` and ``rtl`` against the
patched synthesis and RTL, ``lvs``, ``gatesim`` 24/24, ``coverage`` and
``mutants`` with the patched benches, setup +0.618 ns, hold +0.072 ns and
23.20 mW. ``frozen`` counts ``cells_added 1`` although the instance lists
of the two netlists that it wrote are equal and ``base_layers`` found no
change; the cause was not found.

Not run here: the DRC deck (run 21) and the release runs (run 22).
