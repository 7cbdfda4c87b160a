=====================================
Run 09: Density rules of the kit deck
=====================================

The sign-off configuration does not run the kit's density rules, so run 08
printed "density was not checked". The same layout (the DEF is the same as
run 08's, apart from its comments) was checked with ``--only drc`` and a
copy of the configuration in the build folder that adds
``[decks] density = true``. To finish in about 20 minutes the copy also set
``extra_rules = false``, which run 08 had already passed. The front end,
back end and wells found no violation again; the density rules failed::

  FAIL  drc          3 of 14 items passed, 1301 s
    fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
    fail rule/AFil.g2: 6 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.'
    fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
    fail rule/M1Fil.h: 1 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio ...: 25.00'
    fail rule/M2.j, M3.j, M4.j: 1 each, global density below 35%
    fail rule/M2Fil.h: 8, M3Fil.h: 2, M4Fil.h: 1, windows below 25%
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The deck measures the whole die, notch included, and the notch is empty by
design (it belongs to the serializer), so a fifth of the area counts as
zero. The table gives the deck's figures and the same area over the L alone
(the die is 1.242 times the L).

==========  ==============  ==============  ========
Layer       Die (deck)      L-shaped core   Minimum
==========  ==============  ==============  ========
Activ       23.7%           29.5%           35%
GatPoly     15.1%           18.7%           15%
Metal1      30.3%           37.6%           35%
Metal2      28.1%           34.9%           35%
Metal3      30.5%           37.9%           35%
Metal4      32.7%           40.6%           35%
Metal5      35.7%           44.3%           35%
TopMetal1   37.1%           46.1%           25%
TopMetal2   0.0%            0.0%            25%
==========  ==============  ==============  ========

The block has no Activ fill, and its metal fill follows the platform's fill
rules, which leave Metal2 just under 35% over the L. TopMetal2 is left to the
chip. The deck does not look inside the SRAMs (the kit's black boxes), so
their area counts as empty too. The failing 800 um windows reach
into the notch or over the SRAM rows, and the Metal2 windows fail inside the
L as well (for example the one from (0, 0) to (800, 800)). None of this is
judged by the sign-off configuration, which does not run the density rules,
and the density of the block as delivered is listed as open in the README. Not
run: the density rules with the SRAMs' own layout counted, and with the
chip's serializer in the notch and its TopMetal2.
