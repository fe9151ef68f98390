r45: trials of the top's power grid for IR drop
================================================

Sign-off's ir check read 2.99% on VDD and 2.81% on VSS at the partitions'
supply pins in r42, against the top's share of 1.8%, once each partition
counted with the 54.5 mW of its own run. That figure also fed the grid over
the whole length of every M9 strap, which is sign-off's default when the
configuration names no sources, whereas the bumps sit on a 50 um pitch.

Each trial took the r40 layout (``build/tabor_pba/final.odb`` of ebdca96),
took its grid off with ``pdngen -ripup``, built it again from the trial's
strap settings with the flow's connects and macro grids, and ran
``signoff run --only power,ir`` on it with its own ``--out``. The power
stayed at 244.2 mW in every trial. Bump feeds put five points along the M9
strap under each bump, over the 16 um of its pad (``flow/bump_sources.py``
writes them into the configuration from the grid's bump list).

.. list-table::
   :header-rows: 1

   * - M8 straps
     - M9 straps
     - feed
     - VDD drop
     - VSS drop
   * - 1.6 um, 50 um pitch (r40)
     - 1.6 um, 50 um pitch
     - whole M9 straps
     - 2.99%
     - 2.81%
   * - 1.6 um, 25 um pitch
     - 1.6 um, 50 um pitch
     - whole M9 straps
     - 1.91%
     - 2.20%
   * - 1.6 um, 12.5 um pitch
     - 1.6 um, 50 um pitch
     - whole M9 straps
     - 1.20%
     - 1.66%
   * - 1.6 um, 50 um pitch (r40)
     - 1.6 um, 50 um pitch
     - bumps, five points each
     - 2.99%
     - 2.81%
   * - 1.6 um, 12.5 um pitch
     - 1.6 um, 50 um pitch
     - bumps, one point each
     - 2.23%
     - 2.33%
   * - 1.6 um, 12.5 um pitch
     - 1.6 um, 50 um pitch
     - bumps, five points each
     - 2.08%
     - 2.08%
   * - 1.6 um, 12.5 um pitch
     - 1.6 um, 25 um pitch
     - bumps, five points each
     - 1.92%
     - 1.99%
   * - 1.6 um, 12.5 um pitch
     - 4.0 um, 50 um pitch (over the deck's 2 um)
     - bumps, five points each
     - 1.72%
     - 1.83%
   * - 2.0 um, 12.5 um pitch
     - pairs of 2.0 um, 50 um pitch
     - bumps, five points each
     - 1.60%
     - 1.71%
   * - 2.0 um, 6.25 um pitch
     - pairs of 2.0 um, 50 um pitch
     - bumps, five points each
     - 1.40%
     - 1.28%

On the r40 grid the two feeds read the same drop, since M8 at the bump
pitch was the bottleneck: each partition draws about 78 mA, and the M7
straps carried it 50 um between M8 straps. Once M8 is dense, the feed
matters. Fed at the bumps, M9 carries the current along its length from
each bump as well, so it needs more metal. The deck allows 2 um at most on
M8 and M9 (M8.W.5, M9.W.5), and pdngen refused a 3.2 um M8 strap
(PDN-0107). Of three M9 straps set 1.5 um apart, pdngen kept the outer two,
so each bump column has a pair of straps 7 um apart.

The flow now builds the last grid of the table (flow/tabor_pba.tcl), lists
each bump's straps under its pad (flow/power_grid.tcl), and the top's
configuration feeds the grid at the bumps. The new grid has not yet been
through placement, routing or the deck: M8 and M9 carry no signals, and
the new straps' spacing (1.125 um on M8, 5 um within an M9 pair) is above
the deck's 1 um for wide metal.
