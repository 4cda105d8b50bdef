Fill and density
================

The kit's density rules bound each layer over the whole die and in every
800 um window (stepped by 400 um, with extra windows on the top and right
edges). Activ must cover 35 to 55% of the die and 25 to 65% of each
window, GatPoly at least 15% of the die, Metal1 to Metal5 35 to 60% of the
die and 25 to 75% of each window, and TopMetal1 and TopMetal2 25 to 70% of
the die.

First fill
----------

The first fill (commit 2de0f05) filled only inside the pad ring, with 3.4 um
Activ tiles and metal tiles 1 um clear of drawn metal, and left the SRAMs
bare. Measured on the GDS of the routed layout (KLayout tiling, 50 um tiles
summed into the deck's windows):

========== ======== ============ ============
Layer      Die      Window, min  Window, max
========== ======== ============ ============
Activ      33.9%    23.8%        33.4%
GatPoly    17.3%    7.5%         36.0%
Metal1     30.4%    11.7%        51.6%
Metal2     29.1%    10.1%        41.3%
Metal3     40.8%    21.1%        45.7%
Metal4     43.1%    23.2%        49.5%
Metal5     32.0%    11.8%        45.9%
TopMetal1  38.0%    25.5%        44.4%
TopMetal2  32.2%    15.8%        42.9%
========== ======== ============ ============

Activ, Metal1, Metal2 and Metal5 missed the die minimum, and every metal
from Metal1 to Metal5 had windows under 25%. The low windows lay in two
kinds of place. Over the ring banks there is no Metal5 at all, since the
SRAMs draw none and the grid blocks only 12.7% of the tracks. In the logic
between the banks most rows hold fill cells, whose Metal1 is only the two
rails, and a 2 um tile with 1 um clearance did not fit between them. Near
the die corners the seal ring and the bond pads leave a band of about
140 um with no Activ.

Second fill
-----------

The fill of commit c7c9289 changes four things:

* Metal tiles keep the kit's spacing with a small margin (0.5 um to drawn
  metal, 0.6 um between tiles), and a second pass of 2 x 1 um tiles fills
  what the 5 x 2 um tiles leave.
* Metal1 tiles run one row of tiles to a row of cells, centred between the
  rails, so that they fit over the fill cells.
* Metal5 is filled over the SRAMs, with 1.2 um between tiles to keep the
  die under 60%.
* Fill starts 8 um inside the seal ring instead of inside the pad ring,
  with the pads, corners, I/O fill cells and bond pads kept out, and Activ
  keeps 12 um from the bond pads, the kit's recommended space.

Measured the same way on the same routed layout:

========== ======== ============ ============
Layer      Die      Window, min  Window, max
========== ======== ============ ============
Activ      40.2%    28.8%        54.2%
GatPoly    17.2%    5.3%         35.9%
Metal1     45.6%    36.9%        60.3%
Metal2     40.6%    29.6%        62.3%
Metal3     52.1%    30.9%        65.8%
Metal4     55.1%    35.7%        67.2%
Metal5     49.2%    31.9%        62.2%
TopMetal1  40.6%    18.1%        51.0%
TopMetal2  34.7%    17.6%        47.0%
========== ======== ============ ============

Every figure lies inside the kit's bounds by this measurement. GatPoly and
the top metals have no window rule. Metal4 is the closest to a bound, 4.9
points under the 60% maximum. The fill holds 2.7 million boxes against 1.1
million tiles before. The kit's density deck judges the fill in the next
whole sign-off run; these figures are an estimate until then.

The kit's density deck on the final fill
----------------------------------------

The sign-off command runs the kit's density deck on one core, which takes
about three hours on this die (see runs/signoff.rst), so the deck was run by
hand once with 12 threads on the GDS of the clean rebuild at commit f55f645
(the fill of commit 2165cd8, with the seal ring keep-out). It took 33 minutes
and put no marker into its report:

.. code-block:: text

   klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc \
     -rd input=build/flow/tbuf_chip.gds -rd topcell=tbuf_chip -rd run_mode=deep -rd threads=12 ...

   Activ      Density % = 40.57%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 17.22%  [Min = 15.00%]
   Metal1     Density % = 45.95%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 40.96%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 52.47%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 55.47%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 49.48%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 40.86%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % = 35.05%  [Min = 25.00%,  Max = 70.00%]

The window rules (AFil.g2 and g3, M1Fil.h to M5Fil.k) and the slit rules
found nothing either. The global figures lie within half a point of the
own estimate above. This run is the kit's deck, not the sign-off command,
so it stands in until a whole sign-off run has judged the same GDS.

Metal2 between via landings
---------------------------

The layout of the ring writer mend failed M2Fil.h in one window of logic
(signoff-whole-100-3, runs/signoff.rst). Its drawn Metal2 is short via
landings spread over the rows, and the tiles on the common grid found few
places 0.5 um clear of all of them. From commit b02e077 the Metal2 tiles take
their origin from each free polygon, and a last pass places 1 x 1 um tiles,
the kit's minimum filler width. On the same sealed GDS, summed from 50 um
tiles into 800 um windows:

======== ========== ============= =============
Metal2   Die        Window, min   Window, max
======== ========== ============= =============
Before   41.1%      22.9%         62.4%
After    42.6%      30.9%         63.8%
======== ========== ============= =============
