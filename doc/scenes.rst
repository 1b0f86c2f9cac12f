Synthetic scenes
================

The scenes prove the round-trip check and the weighted median on frame pairs
whose motion and occlusion are known exactly. A scene is a textured
background and a few objects, each a rectangle or an ellipse, drawn back to
front. Every layer moves by its own constant translation between frame t and
frame t+1. The generator renders both guide images, derives the true flow in
both directions and the true occlusion masks, and then writes the forward and
backward flow that a flow estimator would deliver for the pair.

Generator
---------

.. code-block:: text

   tests/cases/make_scene.py SCENE.json OUT_DIR [--width W] [--height H] [--seed S]

The generator needs python3 and numpy only. Its output is a function of the
scene file, the size and the seed, which defaults to the seed in the scene
file. The width must be even and from 16 to 640, the height from 8 to 400.

.. list-table:: Files written
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``guide0.bin``, ``guide1.bin``
     - Guide words of frames t and t+1
   * - ``fwd.bin``, ``bwd.bin``
     - Estimated forward and backward flow words, bit 1 and bit 0 clear
   * - ``true_fwd.bin``, ``true_bwd.bin``
     - True flow words
   * - ``occ_fwd.bin``, ``occ_bwd.bin``
     - True occlusion masks, one byte per pixel, 1 when occluded

Positions and sizes in a scene file are given for 640x400 and are scaled to
the requested size, with at least 2 pixels per side. Motions are not scaled.
A short frame therefore keeps the vertical motions that exercise the
eight-row reach, but its objects cover a larger share of the frame. Short
frames serve the bit-exact comparison with the RTL, and their occlusion
shares are not comparable with the full-size figures.

Scene files
-----------

A scene file is a JSON object with the keys ``seed``, ``background`` and
``objects``. The objects are listed from back to front.

.. list-table:: Layer keys
   :header-rows: 1
   :widths: 20 80

   * - Key
     - Meaning
   * - ``shape``
     - ``rectangle`` or ``ellipse`` (objects only)
   * - ``center``
     - Center in frame t, in pixels (objects only)
   * - ``size``
     - Full width and height in pixels (objects only)
   * - ``color``
     - Base color as R, G, B
   * - ``texture``
     - Texture amplitude per channel
   * - ``motion``
     - Translation from frame t to t+1 in pixels, a multiple of 1/16 of at
       most 32 pixels per component

The texture of a layer is two octaves of smooth value noise with lattice
cells of 16 and 5 pixels, drawn independently for R, G and B and evaluated in
the layer's own coordinates, so it moves with the layer at sub-pixel
precision. A pixel takes the color of the front layer that covers its
center.

Ground truth
------------

The true forward flow of a pixel of frame t is the motion of the front layer
at that pixel. The true backward flow of a pixel of frame t+1 is the negated
motion of the front layer there. The target of a pixel is its position plus
its true flow, taken without rounding.

A pixel of frame t is occluded in the forward direction when its target lies
outside the frame (x outside 0 to W-1 or y outside 0 to H-1) or when a layer
in front of its own covers the target in frame t+1. The backward mask is the
same with the frames exchanged. An occluded pixel has no visible
correspondence, and the check is expected to flag it.

Estimator noise model
---------------------

The estimated fields stand in for a good optical-flow estimator on textured
content. They are built from the true fields in the order below, with the
parameters of the following table.

1. At a matched pixel the estimate is the mean of the true flow over the 3x3
   neighbourhood, which smears every motion boundary by one pixel, plus
   independent Gaussian noise on each component.
2. At an unmatched pixel no match exists, and the estimator fills the vector
   from its surroundings. The estimate is the pixel's own true flow, or, for
   a share of the pixels whose target is covered, the true flow of the
   covering layer. Either gets Gaussian noise of the larger sigma.
3. A small share of all pixels are outliers, whose estimate is the true flow
   plus an error drawn uniformly on each component.
4. Every component is rounded to the nearest 1/16 pixel.

A pixel is unmatched when a layer in front of its own covers its target, or
when the target lies more than half a pixel outside the frame (x below -0.5
or above W - 0.5, and the same for y). Every other pixel is matched. A target
up to half a pixel past the outermost pixel centers still falls on the edge
pixel, so the estimator finds its content there. The check cannot
interpolate at such a target, so the pixel is occluded in the ground truth
while its estimate follows the matched model.

.. list-table:: Noise parameters
   :header-rows: 1
   :widths: 60 40

   * - Parameter
     - Value
   * - Noise at matched pixels, sigma per component
     - 0.25 px
   * - Noise at unmatched pixels, sigma per component
     - 0.75 px
   * - Unmatched pixels that take the covering layer's flow
     - 30%
   * - Outlier rate
     - 0.5%
   * - Outlier error per component
     - uniform in -6 to +6 px

The parameters describe an estimator that is accurate to a quarter pixel on
textured content moving by rigid translations. Benchmarks that report
matched and unmatched pixels separately find the error at unmatched pixels
several times that at matched ones, and the model uses three times. The
covering layer's flow at a share of the unmatched pixels stands for the
foreground motion that window-based and regularized estimators spread into
the pixels it hides. The values in the table were not changed when the
threshold was settled.

The model is simpler than a real estimator in three ways, and each is kept
because its effect on the figures is known:

- The noise is independent from pixel to pixel, while the error of a
  regularized estimator is smooth. Interpolation over two to four taps
  therefore averages the backward noise more than it would in practice.
  Noise alone flags at most 0.02% of the visible pixels at the default
  threshold, so this hardly matters.
- Outliers are single pixels, while a real estimator's gross errors come in
  patches. An isolated wrong vector in the other field spoils the
  interpolation for the targets around it, so single outliers flag more
  visible pixels per wrong vector than patches would (about 1.0% of the
  visible pixels in every scene). The model is pessimistic here.
- The smear is one pixel wide at every boundary. Weak texture widens it in
  practice.

Scenes
------

.. list-table:: Scene set (motions in pixels per frame, x then y)
   :header-rows: 1
   :widths: 22 18 60

   * - Scene
     - Background
     - Objects and purpose
   * - static_background
     - static
     - Four objects moving (5, 1.5), (-4, 0), (0, 3.5) and (-3, -3).
   * - opposite_motion
     - pans (1.5, 0)
     - Two large rectangles passing each other at (6.5, 0) and (-7, 0.5),
       the front one occluding the rear one, a narrow pole at (3, 0) in front
       of both, and a small object at (-2.5, -1).
   * - large_uncover
     - static
     - A 330x270 rectangle moving (12, -1) uncovers background and a static
       object behind it. A small object moves (-4, 2).
   * - vertical_reach
     - static
     - Five 64x48 objects moving vertically by +8, -8, +10, -12.5 and +7.5
       rows, and one bar moving (3, 0).
   * - border_crossing
     - pans (-2, 1)
     - Objects entering or leaving across all four borders and a corner, at
       (9, 0), (6, 1), (0, -5), (2, 5) and (-3, -3).
   * - nested_depth
     - pans (0.5, -0.5)
     - Three overlapping ellipses at different depths moving (-3, 0), (4, 2)
       and (-5, 3), and a small bar at (2.5, -2.5).

Occlusion figures
-----------------

The model must flag (check failed) at least 90% of the occluded pixels and
under 5% of the visible pixels of every scene in each direction.
``tests/cases/occlusion_figures.py`` generates every scene at 640x400, runs
the model with settings written by the tool and prints a row per scene,
direction and seed, followed by the lowest occluded share and the highest
visible share of each scene and direction.

The seed of a scene is the seed in its file plus a seed offset. Offsets 0 to
9 are the design seeds, on which the noise model and the threshold were
settled. Offsets 1000 to 1011 are the held-out seeds, which were first run
after both had been committed. The script runs the held-out seeds unless
``--design`` or ``--seed-offset`` is given, and ``--threshold`` replaces the
default threshold. It exits with 1 when a step fails, when a row misses a bar
and ``tests/known_misses.txt`` does not list it, and when a listed row meets
its bar. A listed row is named
``occlusion-<scene>-<dir>-<offset>-<bar>``, with the bar ``occluded`` or
``visible``, and its line gives the cause.

Pixels of the vertical_reach scene that move beyond eight rows fail the check
by the specification, and they are counted as flagged visible pixels against
the 5% bar, because the requirement bounds the share of all visible pixels.
The columns beyond and within show their count and the share of the other
visible pixels flagged, so that their contribution can be read off.

Causes
~~~~~~

``tests/cases/occlusion_causes.py`` sorts every missed occluded pixel and
every flagged visible pixel into one cause, taking the first that applies in
the order of the tables below. It recomputes the check in its own code and
stops when a flag differs from the model's. The counts are summed over both
directions, all six scenes and the ten design seeds at THRESHOLD 29.

.. list-table:: Missed occluded pixels by cause (374,720 occluded pixels)
   :header-rows: 1
   :widths: 16 64 20

   * - Cause
     - Rule
     - Pixels
   * - border
     - the target is outside the frame, and the estimate brings it inside
     - 1,863
   * - slow
     - the check passes on the true fields, and the relative motion of the
       two layers (L1, in 1/16 pixel) is at most THRESHOLD
     - 2,947
   * - mixing
     - the check passes on the true fields, the taps straddling the covering
       layer's edge
     - 16
   * - smear
     - the check passes with the pixel's true vector and the smeared,
       noise-free other field
     - 57
   * - filled
     - the estimate took the covering layer's flow
     - 2,329
   * - off-cover
     - a tap of the estimated target lies off the covering layer
     - 5,192
   * - noise
     - any other
     - 365

.. list-table:: Flagged visible pixels by cause (30,345,280 visible pixels)
   :header-rows: 1
   :widths: 16 64 20

   * - Cause
     - Rule
     - Pixels
   * - beyond
     - the true vertical motion exceeds eight rows
     - 95,650
   * - reach
     - the true vertical motion is exactly eight rows, and a tap of the
       estimate lies beyond
     - 53,610
   * - edge
     - a tap lies outside the frame
     - 79,314
   * - outlier
     - the pixel's own estimate is an outlier
     - 141,059
   * - tap-outlier
     - a tap reads an outlier of the other field
     - 183,460
   * - tap-occluded
     - a tap reads an occluded pixel of the other field
     - 68,675
   * - boundary
     - the pixel's 3x3 window, or that of a tap in the other frame, spans two
       layers
     - 90,407
   * - noise
     - any other
     - 1,921

An occluded pixel is missed mostly when its target lies close to the
covering layer's edge in the other frame. The unmatched noise moves the
target off the covering layer there, or the estimate takes the covering
layer's flow, which leads just past that edge, and the field read at the
taps cancels most of the vector (off-cover and filled, 59% of the misses).
These two causes set the occluded share of static_background and
nested_depth, which miss about 6% of their occluded pixels. In
opposite_motion the pole moves 1.5 pixels relative to the background it
covers, less than THRESHOLD, so the check passes there on the true fields and
only noise can make it fail (slow, 5% of that scene's occluded pixels).
Bilinear mixing at the covering edge decides only 16 pixels. Border misses
are targets just past the frame edge that the noise of the estimate brings
back inside. Before the half-pixel rule of the noise model, pixels that the
estimator can match got the unmatched noise, and this cause alone took 5% of
nested_depth's occluded pixels (1,760 of 34,760 in the forward direction at
THRESHOLD 27).

The visible share is highest in vertical_reach (4.84% on average). Pixels
beyond eight rows take 1.89 points and pixels of exactly eight rows that
noise pushes beyond take 1.06. Static background in the first and
last column and row fails on noise toward the edge (0.38), and the outliers
with the taps that read them take 1.03. These hardly depend on the
threshold. Motion boundaries, taps that read occluded pixels and noise take
the remaining 0.49 points and shrink as the threshold rises.

Threshold
~~~~~~~~~

Raising THRESHOLD clears more visible pixels at motion boundaries and at
taps that read occluded pixels, and misses more occluded pixels near a covering edge and at
slow relative motion. The default is the value at which the smaller of the
two margins is largest, with each margin taken as the distance of a row's
mean share from its bar over the design seeds, in standard deviations of that
row's spread, and the smallest over all rows.
``tests/cases/threshold_sweep.py`` prints the sweep.

.. list-table:: Worst rows on the design seeds against THRESHOLD
   :header-rows: 1

   * - THRESHOLD
     - Lowest occluded share
     - Highest visible share
     - Occluded margin (sd)
     - Visible margin (sd)
   * - 24
     - 93.97 (opposite_motion fwd)
     - 5.12 (vertical_reach bwd)
     - 9.77
     - -1.90
   * - 26
     - 93.36 (opposite_motion fwd)
     - 5.02 (vertical_reach bwd)
     - 7.94
     - 1.44
   * - 27
     - 92.85 (static_background bwd)
     - 4.98 (vertical_reach bwd)
     - 6.23
     - 2.61
   * - 28
     - 92.38 (static_background bwd)
     - 4.95 (vertical_reach bwd)
     - 5.34
     - 3.51
   * - 29
     - 91.91 (static_background bwd)
     - 4.91 (vertical_reach bwd)
     - 4.68
     - 4.32
   * - 30
     - 91.73 (static_background bwd)
     - 4.88 (vertical_reach bwd)
     - 4.08
     - 5.20
   * - 32
     - 90.73 (static_background bwd)
     - 4.83 (vertical_reach bwd)
     - 2.53
     - 7.02
   * - 34
     - 89.43 (static_background bwd)
     - 4.77 (vertical_reach bwd)
     - 1.10
     - 8.66

THRESHOLD 29 (1.8125 pixels) is the default. The visible margin is small in
points (0.09 at worst) but large against the spread of vertical_reach, whose
250,000 visible pixels vary little from seed to seed. The occluded margin is
wider in points and narrower in standard deviations, because a scene has only
1,600 to 4,000 occluded pixels. An occlusion whose relative motion is at or
below 1.8125 pixels (L1) passes the check on the true fields, so the check
cannot be relied on to find it.

Held-out figures
~~~~~~~~~~~~~~~~

The table gives the worst share of each bar over the twelve held-out seeds at
THRESHOLD 29 (commit add02a6). All 144 rows meet both bars, and no row is
listed as a known miss.

.. list-table:: Worst rows over the held-out seeds at 640x400, THRESHOLD 29, FAIL_FACTOR 2, default range table
   :header-rows: 1

   * - Scene
     - Dir
     - Lowest occluded %
     - Offset
     - Highest visible %
     - Offset
   * - border_crossing
     - fwd
     - 97.79
     - 1007
     - 1.75
     - 1009
   * - border_crossing
     - bwd
     - 97.29
     - 1010
     - 1.73
     - 1009
   * - large_uncover
     - fwd
     - 99.13
     - 1000
     - 2.37
     - 1005
   * - large_uncover
     - bwd
     - 99.08
     - 1003
     - 2.35
     - 1006
   * - nested_depth
     - fwd
     - 93.21
     - 1000
     - 1.69
     - 1004
   * - nested_depth
     - bwd
     - 94.12
     - 1003
     - 1.68
     - 1009
   * - opposite_motion
     - fwd
     - 92.23
     - 1011
     - 1.97
     - 1003
   * - opposite_motion
     - bwd
     - 92.70
     - 1005
     - 1.88
     - 1004
   * - static_background
     - fwd
     - 92.93
     - 1007
     - 1.82
     - 1008
   * - static_background
     - bwd
     - 92.68
     - 1008
     - 1.81
     - 1000
   * - vertical_reach
     - fwd
     - 98.27
     - 1001
     - 4.88
     - 1000
   * - vertical_reach
     - bwd
     - 98.32
     - 1000
     - 4.87
     - 1000

The narrowest margins are 2.23 points on the occluded bar (opposite_motion
forward) and 0.12 points on the visible bar (vertical_reach forward). The run
that made the table is recorded in ``runs/occlusion.rst``.
