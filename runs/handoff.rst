Hand-off views
==============

The views were built by ``make views`` inside the release run's ``make signoff`` (commit 0150ee3,
8 threads), on the routed database of the die at 1.5:1 (2653.44 by 1769.04 um), and read back by
``make read-views`` on a copy of that build folder, with three sessions at a time on 2 threads
each, in 2 minutes 23 seconds. The LEF and the three Liberty models that this build wrote are byte
for byte equal to the ones committed in ``views/``, which were built from an earlier run of the
same commit's flow (``cmp`` on each file; sign-off's ``rebuilt`` check passed 4 of 4 in the release
run).

Building the views
------------------

Each Liberty model is written by the layout tool in a session of its own that loads only its
corner, with the SRAMs' slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m55C views. The models come
from the functional constraints without the input drivers. The same session then puts the drivers
back and measures the clock arrival at the 12,736 registers, which the hand-off constraints need.

The constraints that the layout tool writes name a register deep in the block as the reference of
every port budget, and a model has no such pin. The hand-off constraints are therefore the mode's
own file with the budgets resolved: each ``-max`` delay moves by the corner's late mean arrival
and each ``-min`` delay by its early mean, which is how the reference pin enters the sign-off's
timing. A Tcl variable ``corner`` selects the corner when the file is read.

The layout tool opens the LEF and the Liberty files with a line that names the tool and its build.
The make rule puts a line of its own in its place. The rest of each file is as written, with no
date or path in it. On the frozen outline all outputs were built twice from the same database, with
the first outputs removed in between, and once more in a scratch build folder, and came out byte
for byte equal each time. On the outline at 1.5:1, ``make release-views`` copied the LEF and the
models into ``views/``, and the release run's clean build gave the same files again.

Reading the LEF
---------------

The abstract was placed in an empty top in a plain OpenROAD session and checked against the
routed DEF (``read_views/lef.txt``).

::

    ok    class BLOCK
    ok    size 2653.44 x 1769.04 um, die 2653.44 x 1769.04 um
    ok    clock        2 pins  west  Metal3 from 559.02 to 559.86 um
    ok    video_in    37 pins  west  Metal3 from 527.94 to 558.18 um
    ok    video_out   19 pins  east  Metal3 from 547.26 to 826.98 um
    ok    strobe       1 pins  east  Metal3 from 529.62 to 529.62 um
    ok    errors       3 pins  east  Metal3 from 527.94 to 585.06 um
    ok    scan        34 pins  south Metal2 from 24.96 to 2626.56 um
    ok    obstructed layers: Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
    ok    VDD 34 straps 2.20 um wide, pitch 75.60, centres 76.86 to 2571.66, y 6.18 to 1762.86 um
    ok    VDD  2 straps 5.00 um wide, pitch 2641.12, centres 6.16 to 2647.28, y 6.18 to 1762.86 um
    ok    VDD 0 shorter pieces
    ok    VSS 35 straps 2.20 um wide, pitch 75.60, centres 39.06 to 2609.46, y 6.18 to 1762.86 um
    ok    VSS  2 straps 5.00 um wide, pitch 2627.12, centres 13.16 to 2640.28, y 13.18 to 1755.86 um
    ok    VSS 4 shorter pieces
    ok    TopMetal2 left free
    lef check: pass

(Lines that report each of Metal1 to Metal5 obstructed over the outline, and the supply pins' use
and layer, are left out here.) The TopMetal1 obstruction covers the supply pins too. The SoC
reaches them from TopMetal2 by vias and routes nothing on TopMetal1 over the block.

Timing of the models
--------------------

Each model was timed in OpenROAD in a top that wires its pins straight to ports, under the hand-off
constraints of each mode and corner, and compared port by port with flat timing of the hand-off
netlist and SPEF in OpenSTA. The flat timing ran twice, once with the mode's own constraints as
sign-off reads them and once with the hand-off constraints. The table gives the spread of model
minus flat slack over the ports, in ps, without ``vrst_n`` and ``vtg_line_start`` (below), and the
largest difference between the two flat runs.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Inputs, setup
     - Inputs, hold
     - Outputs, setup
     - Outputs, hold
     - Hand-off against own constraints, flat (ps)
   * - func, slow
     - +8
     - -9
     - -12 to -10
     - +8
     - 0.6 at most
   * - func, typ
     - +7
     - -9 to -8
     - -10 to -8
     - +7
     - 0.4 at most
   * - func, fast
     - +7
     - -8
     - -8
     - +7
     - 0.2 at most
   * - shift, all corners
     - as func
     - as func
     - as func
     - as func
     - 0.6 at most

The worst port slacks in func were, from the model and flat with the mode's own constraints:

.. list-table::
   :header-rows: 1

   * - Figure
     - Model (ns)
     - Flat (ns)
     - Port
   * - setup of outputs, slow
     - 0.499
     - 0.509
     - ``err_input``
   * - setup of inputs, slow
     - 1.742
     - 1.735
     - ``scan_in[13]``
   * - hold of inputs, fast
     - 0.101
     - 0.109
     - ``s_axis_tdata[22]``
   * - hold of outputs, fast
     - 0.258
     - 0.252
     - ``m_axis_tdata[15]``

The resolved constraints give the same slack as the sign-off's reference pin to within 1 ps on
every port.

The model and flat timing differ by 7 to 12 ps in one direction on every port, a shift of the
model's clock. The constraints put an sg13g2_buf_8 at ``vclk``, and in the model it drives the
block's clock input as a lumped 0.087 pF, where in the netlist part of that load lies behind the
wire's resistance. ``vtg_line_start``, whose own input the model gives as a lumped 0.242 pF, reads
-31 to -38 ps setup and +23 to +34 ps hold against flat timing, the same effect on a larger load.
On the frozen outline a one-off run without the clock driver in either gave 0 to 5 ps on every
port but ``vtg_line_start``, so the difference belongs to the lumped pin loads of the model, not
to its arcs. That run was not repeated on this outline.

``vrst_n`` reads 3.933 ns from the model against 2.339 ns flat at the slow corner in func. Its
3.0 ns maximum delay, which ignores the clock latency, ends at the reset synchronizer inside the
block, and the model's recovery arc carries that latency, so the model cannot hold this bound.

The output ``err_input`` has the least setup slack of any port, 0.499 ns from the model against
1.032 ns on the frozen outline, and 0.318 ns at sign-off. Its register, which the input unit
sets, lies at x 897 um in the routed DEF, 1,756 um west of its pin on the east edge, so most of the
3.1 ns budget goes to the wire and its buffers. Where it was placed on the frozen outline was not
read.

Against the sign-off run
------------------------

The release run's sign-off of the same database extracts again with the kit's rules and scales the
capacitance by 1.12 at the slow corner and 0.88 at the fast corner, while the views and the
hand-off SPEF use the flow's one nominal extraction. Its port slacks, taken from the endpoint
slacks of its timing facts for func (an input's figure is the worst of the endpoints whose worst
path it starts), lie apart from both the models and the flat timing.

.. list-table:: Worst port slack in func (ns)
   :header-rows: 1

   * - Figure
     - Sign-off run
     - Flat, hand-off SPEF
     - Model
   * - setup of outputs, slow
     - 0.318 (``err_input``)
     - 0.509
     - 0.499
   * - setup of inputs, slow
     - 1.660 (``scan_in[13]``)
     - 1.735
     - 1.742
   * - hold of inputs, fast
     - 0.096 (``s_axis_tdata[19]``)
     - 0.109
     - 0.101
   * - hold of outputs, fast
     - 0.247 (``scan_out[0]``)
     - 0.252
     - 0.258

Output by output, the model reads setup up to 0.181 ns above the sign-off run at the slow corner
(``err_input``) and hold up to 0.062 ns above it at the fast corner (``scan_out[5]``).
Sign-off reports a clock latency of 1.85 ns at the slow corner, against a mean arrival of 1.69 ns
on the nominal extraction.

Open
----

* The views do not follow sign-off's RC corners. Giving the models per-corner parasitics (or the
  finish stage an extraction for each corner) would bring them to the sign-off run's figures.
* The GDS was built, not read back. Its merge placed 85 cells and reported no missing layout.
* The models carry no power, and scan capture has neither constraints nor arcs of its own.
* The checks of the read-back were seen to fail on bad inputs: a LEF with ``vclk`` on Metal2 and
  without its Metal4 obstruction (two failures), a model with ``vtg_line_start`` renamed (pin
  lists apart), and a constraint file without ``at_mean_arrival`` (the hand-off constraints are
  not written).
