Top detailed route: first run
=============================

The committed detailed-route stage (``flow/sca_top/detail_route.tcl``, 8 threads,
then ``-droute_end_iter 64``) ran by hand on the route stage's database of commit
b6cf8c2: the eighteenth placement's tree, global route without overflow, repair at
global route (+3.1 ps setup, -17.6 ps hold). It was stopped unfinished, in its 11th
iteration after 4 h 25 min, since the iterations past the 7th fixed few violations
(64 to 57, all but six of them rect-only) and the stubborn-tiles iterations take
35 minutes each; it wrote no database and no violation
report, and the top has no routed layout yet.

The router's own counts, from its log:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - time
   * - pin access and track assignment
     -
     - about 8 min
   * - 0th
     - 18,947
     - 1 h 04 min
   * - 1st
     - 2,436
     - 1 h 17 min
   * - 2nd
     - 1,778
     - 33 min
   * - 3rd
     - 219
     - 16 min
   * - 4th
     - 107
     - 11 min
   * - 5th
     - 97
     - 7 min
   * - 6th (guides tiles)
     - 64
     - 4 min
   * - 7th (guides tiles)
     - 64
     - 3 min
   * - 8th (stubborn tiles)
     - 57
     - 35 min
   * - 9th and 10th (guides tiles)
     - 57, 57
     - 2 min each
   * - 11th (stubborn tiles)
     - not ended
     -

After the 6th and 7th iterations the 64 were, and after the 8th to 10th the 57::

    Viol/Layer          M3     M4     M5
    Metal Spacing        4      1      5
    Rect Only            0     30     24

    Viol/Layer          M3     M4     M5
    Metal Spacing        1      1      4
    Rect Only            0     27     24

Peak memory was 28 GB. The tile, routed the same way, ended at 0 after its
iterations past the 3rd took under 15 minutes together (run record "Tile
routing"); here the first stubborn-tiles iteration alone took 35 minutes and fixed seven.
Where the rect-only violations lie was not seen, since the report is written
only at the end. The M4 and M5 rules reject a shape whose union with another on
the same net is not a rectangle, as where a wire or a via's landing meets a
macro's pin off its axis: the SRAMs' pins are 24 nm squares on M4 at their west
edge, and the tiles' pins 24 nm wide strips on M5 at their edges; that they are
the cause is a guess that the report has to confirm.

The stage now bounds the search near the 7th iteration (about 3 h 45 min at 8
threads on this tree, pin access included) and writes its database and report, so that the last
violations can be read and fixed by the ECO stage.
