Occlusion figures of the model
==============================

The first default THRESHOLD of 27 was chosen at commit 46e5e2c by a sweep on
the committed seeds of the six scenes, the same runs that then measured the
bars. Only 26 to 28 met both bars there, with under one point of margin on
each. With the seed of every scene offset by 2, nested_depth forward flagged
89.27% of its occluded pixels, and no threshold met both bars at that offset.
The record of that time explained the missed pixels by bilinear mixing and
the smeared backward field at the covering edge. The cause count below shows
that these two decide few of them.

.. code-block:: text

   tests/cases/occlusion_causes.py --seed-offset 0 1 2 3 4 5 6 7 8 9
   tests/cases/threshold_sweep.py 24 26 27 28 29 30 32 34
   tests/cases/occlusion_figures.py                 (make occlusion, held-out seeds)
   tests/cases/occlusion_figures.py --design

Seed offsets 0 to 9 are the design seeds and 1000 to 1011 the held-out
seeds. Offsets 0 to 4 had been run before. The held-out seeds were first run
at commit add02a6, after the noise model and the default were committed.

Cause count
-----------

The cause script was run on the design seeds with the generator as it stood
(0847dda) at THRESHOLD 27. Counts are summed over the ten seeds.

.. code-block:: text

   scene              dir  occluded  missed    border      slow    mixing     smear    filled off-cover     noise
   nested_depth       fwd     34760    3362      1760         0        13        19       360      1148        62
   nested_depth       bwd     34720    3145      1791         0         0         0       498       752       104
   opposite_motion    fwd     26520    2247       703      1336         2         1        60       142         3
   static_background  bwd     16930     999         0         0         0         5       313       660        21

Bilinear mixing decided 15 misses and the smeared field 45, of 15,378 in all.
The largest cause in nested_depth was the frame border. Its background pans
by (0.5, -0.5), so the last column and the first row have targets half a
pixel outside the frame. The generator treated them as unmatched and gave
them noise of 0.75 pixel, which brought about one target in six back
inside, where the check passed. An estimator still finds the content of
such a pixel on the edge pixel of the other frame, so that noise was the
wrong model. Most of the other misses lie where the target is close to the
covering layer's edge (off-cover and filled), and in opposite_motion the
pole's 1.5 pixels of relative motion lie below the threshold (slow).

Fix
---

Commit 70640ac gives a pixel whose target lies at most half a pixel outside
the frame the matched error model. The ground truth is unchanged, and so are
the noise parameters. At THRESHOLD 27 on the design seeds the border cause
fell from 5,703 to 1,668 pixels and nested_depth forward from 3,362 to 1,887
missed pixels. Nothing else in the model was changed.

The threshold was then swept on the design seeds alone. With the old
generator no value met every design row (26 missed 2 rows, 27 missed 4, 28
missed 8). With the new one 27 to 32 meet every design row, and the smaller
of the two margins, counted in standard deviations of each row's seed-to-seed
spread, is largest at 29 (4.68 on the occluded bar and 4.32 on the visible
bar, against 6.23 and 2.61 at 27). Commit add02a6 made 29 the reset value of
THRESHOLD and the model default, and the model, core unit and top-level tests
were run on it.

Held-out seeds
--------------

``make occlusion`` on add02a6 ran the 72 scene and seed pairs in 84 s with
four jobs on a loaded machine.

.. code-block:: text

   size 640x400, threshold 29, fail_factor 2, default range table
   opposite_motion    fwd    1011      2652      92.23   253348       1.90       0      1.90  met
   static_background  bwd    1008      1693      92.68   254307       1.80       0      1.80  met
   vertical_reach     fwd    1000      3055      98.82   252945       4.88    4794      3.06  met
   0 misses in 144 rows: 0 listed, 0 not listed, 0 listed rows met

.. list-table:: Held-out seeds before and after
   :header-rows: 1

   * - Generator and THRESHOLD
     - Lowest occluded share
     - Highest visible share
     - Rows missed
   * - 29522a9, 27
     - 89.53 (nested_depth fwd, 1000)
     - 4.95 (vertical_reach fwd, 1000)
     - 7 of 144, all nested_depth fwd, occluded bar
   * - add02a6, 27 (``--threshold 27``)
     - 93.06 (opposite_motion fwd, 1005)
     - 4.95 (vertical_reach fwd, 1000)
     - 0 of 144
   * - add02a6, 29
     - 92.23 (opposite_motion fwd, 1011)
     - 4.88 (vertical_reach fwd, 1000)
     - 0 of 144

The first two rows were run after add02a6 was committed and had no part in
the choice. The per-scene worst rows are in the scenes chapter of the
reference manual.

The cause count on the held-out seeds at 29 matches the design seeds within
a few tenths of a point on every row. Its largest rows are these.

.. code-block:: text

   scene              dir  occluded  missed    border      slow    mixing     smear    filled off-cover     noise
   nested_depth       fwd     41712    2613       383         0        14        28       538      1555        95
   opposite_motion    fwd     31824    2291       157      1817         2         3        73       229        10
   static_background  bwd     20316    1326         0         0         0        14       431       820        61

   scene              dir   visible flagged  beyond   reach    edge outlier tap-out tap-occ boundar   noise
   vertical_reach     fwd   3035340  146577   57206   32046   11382   13713   17294    5655    8639     642

Failure on bad input
--------------------

The figures script exited with 1 at THRESHOLD 0 (12 unlisted misses on
offset 0) and with a row of static_background listed as a known miss while it
met its bar. It exited with 0 when the same row was listed while it missed
(THRESHOLD 34, offset 9). The list entry was removed afterwards. The cause
script exited with 1 when its copy of the check was planted with a nine-row
reach (2,682 pixels of vertical_reach differed from the model).

Not run and weak
----------------

The visible margin in vertical_reach stays near a tenth of a point (4.88% at
worst on the held-out seeds), because 4.4 points come from pixels beyond or
at the eight-row reach, frame-edge pixels and outliers, which the threshold
barely moves. Twelve held-out seeds bound the chance of a miss on another
seed only roughly. The margins in standard deviations rest on ten design
seeds per row. The figures come from the model alone, and the full-size
scenes have not been run through the RTL. The core unit testbench runs every
scene at 64x24 through both views bit-exact with the model.
