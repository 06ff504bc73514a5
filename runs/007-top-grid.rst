Top power grid
==============

Run g1 rebuilt the top's grid on a copy of the placed top (3_place of the
t3b placement) and ran the shift IR report on it with the existing shift
simulation's activity. The first grid missed the top's 2.1% share::

    first grid   VDD 2.508%   VSS 2.397% at 1.0 x shift power (149.5 mW)
    this grid    VDD 1.117%   VSS 1.022%

The analysis joins each partition at the middle of each M6 supply pin, so a
partition's current enters on its centre line. Two thirds of the first grid's
drop lay in the M8 and M9 mesh, the rest in the partitions' narrow M6 pins
between the centre line and the nearest M7 strap. The fix, derived in the
specification (section Power grid): M8 and M9 at the kit's widest 2 um strap
on a 6.25 um pair pitch, so that each pad covers three straps of its net, and
an M7 VSS and VDD pair on each partition column's centre line. M7 tracks
taken fell from 13.2% to 12.6%. The bump feed points in
``signoff/anc_core.toml`` were written again from this grid.

Not checked: the grid's DRC (M8 and M9 are at the maximum width), and the
functional case, which is estimated in the specification at about 1.85%
from the partition's measured 60.2 mW. A top database with the tree has not
been built with this grid yet.
