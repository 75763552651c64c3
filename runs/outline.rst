Outline at 1.5 to 1
===================

The first outline, frozen with the RTL, applied the 1.5 to 1 ratio to the core. With the supply
ring's margins (20.16 um west and east, 22.68 um south and north) the die came to 2,643.84 by
1,780.38 um, a ratio of 1.485. The specification asks it of the outline, which is the die. The
floorplan stage now solves for the die height that holds the core at 56% of the synthesized area,
rounds the core down to whole rows and sites, and the frozen outline is a core of 2,613.12 by
1,723.68 um in a die of 2,653.44 by 1,769.04 um (ratio 1.49993, 4,694,041 um2, utilization at
synthesis 56.19%). The specification derives it in its section Size and outline.

The floorplan check now holds the die's ratio (1.5 within 0.003), its area against the locked goal
of 4.71 mm2, the four margins and the core's utilization at synthesis (56% or at most half a point
above). On the placed DEF of the first outline it fails as it should::

    FAIL  die 2643.84 x 1780.38 um, aspect 1.4850
    floorplan check: 1 failed

First try: the band as before
-----------------------------

With the middle band unchanged (three equal passes and a 40 um channel between slot pair 4 and the
kernel pair) the smaller core stopped at global route, which the flow fails on any overflow left
after repair::

    [INFO GRT-0752] Incremental routing of 2 nets left an overflow of 19. ...
    global route: 1 overflow markers
    violation type: Vertical congestion
        srcs: net:_001282_ net:net11944 ... net:u_tensor.bandwidth\[1\]
        comment: capacity:14 usage:15 congestion:1
        bbox = (1879.2000, 784.8000) - (1886.4000, 792.0000)

The gcell lies in the channel between slot pair 4 (east edge at 1,860.16 um) and the kernel pair
(1,900.80 um), at the north end of the band. The nets are the tensor's bandwidth select, which
addresses both kernel tables, and repair buffers on nets from the luma half to the chroma
polyphase filter. The kernel pair faces north (luma) and south (chroma), so every net from the
north half to the chroma kernel table goes round the pair, and the channel west of it was the
shortest way. The first outline had passed the same route with one track to spare.

Fix: four equal passes
----------------------

The band's free width is now shared equally among four passes, the one between pair 4 and the
kernel pair included (111.9 um each), so that the crossing next to the kernel tables has logic
room and routing tracks like the others. A trial that only widened that gap (one channel and a
third of a pass, passes of 101.8 um elsewhere) routed too, with the same slack at the end and
0.07 ns less after global route. The equal passes were kept.

Before and after
----------------

Both layouts from the frozen RTL (100,015 cells at synthesis), with the flow of this commit on 8
threads. Timing is the flow's own, on the extracted routes at the final stage (5% derates and the
specified uncertainty), WNS at the slow corner, hold at the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - First outline (e06dd69)
     - Die at 1.5 to 1
   * - Die (um)
     - 2,643.84 x 1,780.38, ratio 1.485
     - 2,653.44 x 1,769.04, ratio 1.49993
   * - Die area (um2)
     - 4,707,040
     - 4,694,041
   * - Core area (um2), utilization at synthesis
     - 4,517,159, 56.02%
     - 4,504,183, 56.19%
   * - Setup WNS, TNS (ns)
     - +0.250, 0.000
     - +0.320, 0.000
   * - Hold WNS, slow and fast (ns)
     - +0.150, +0.070
     - +0.160, +0.060
   * - Setup WNS after global route (ns)
     - (not kept)
     - +0.410
   * - Global route overflow after repair
     - 0
     - 0
   * - Router violations, unrouted nets, antennas
     - 0, 0, 0
     - 0, 0, 0
   * - Utilization after routing
     - 63%
     - 63%
   * - Wire length (um)
     - 6,267,517
     - 6,242,690
   * - Vias
     - 852,481
     - 868,593

The SRAM clock leads after routing all lie inside the windows of the specification (section SRAM
clock lead). The least read lead to an earliest capture register is 0.394 ns (luma slot 4), the
largest input lead 0.670 ns (chroma slot 0) and the largest fast-corner read lead 0.232 ns. The
judgement was seen to stop the final stage once, on a copy of the routed database with the line
slots' least lead raised to 0.45 ns::

    Error: finish.tcl, 35 clock tree: 4 macro clocks outside their lead window, see ...

The sign-off of this outline is recorded in ``signoff.rst``.
