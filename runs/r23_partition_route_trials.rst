r23: partition global-route trials on the r14 tree
==================================================

Run r23 repeated the partition's global route of r15 twice on the same r14
tree (build of flow commit 840bcdd), four threads each, no repair. The
trials ran from a scratch copy of the Tcl that ``runs/r23_route_trials.sh``
writes; the committed script was written from it afterwards and has not
itself been run.

.. list-table::
   :header-rows: 1

   * - Trial
     - Layer cuts M2, M3, M4, M5
     - Router options
     - Extra iterations
     - Setup WNS at SS (ps)
     - TNS at SS (ns)
     - Hold SS / FF (ps)
     - Net ``_121210_`` (fF)
   * - r15 (reference)
     - 0.5, 0.3, 0.2, 0.2
     - none
     - 26
     - -735.0
     - -297.0
     - -26.7 / -50.6
     - 50.5
   * - r15_cuts
     - 0.5, 0.3, 0.2, 0.2
     - ``-critical_nets_percentage 10``
     - 26
     - -735.0
     - -297.0
     - -26.7 / -50.6
     - 50.5
   * - lower_cuts
     - 0.3, 0.2, 0.1, 0.1
     - ``-critical_nets_percentage 10``
     - none
     - -343.6
     - -65.9
     - -27.1 / -65.4
     - 16.0

Router lines of the lower_cuts trial:

    M2   972462  298978  30.74%   M3 1430413 706507 49.39%
    M4  1226051  156752  12.79%   M5 1144999 241098 21.06%
    Total wirelength: 1049225 um, routed nets: 154920
    Global routing runtime = 00:02:35

Ordering the critical nets first changed nothing with the r15 cuts: the
result equalled r15 to the picosecond. The lower cuts removed the need for
extra iterations (2.6 minutes of routing against 6.9), 4% of the wire,
most of the detours, and 231 ns of negative slack. The worst path is now a
long net with one distant sink: an AND3x1 in softmax_update lane 5 drives a
pv bank register with 168 ps of wire, which buffering can mend, and the
capture clock is 45 ps earlier than the launch.

The flow takes the lower cuts (with the ordering option, as tried) and
repairs design rules and setup at global route from the next partition run
on. Hold is not repaired there.

The demand map below is drawn from the lower_cuts guides by
``runs/r23_guide_demand.py`` (M2, M3, M4 and M5 from left to right, the
share of each layer's tracks that the guides cross in each routing cell;
green low, red full). M3 still carries most of the vertical demand, at 40%
of its tracks on average against 13% on M5.

.. image:: images/r23_lower_cuts_guide_demand.png
