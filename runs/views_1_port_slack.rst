views-1: one clock mean, hand-off SDCs and the views' port slack beside sign-off's
==================================================================================

The integration notes of run release gave 2.160, 1.378 and 0.943 ns as the
``clk`` mean that the port budgets count from, while ``make port-timing``
passed against the views' own means of 1.925 and 0.873 ns. This record
finds the cause, and compares the port slack of the views, timed with the
new hand-off SDCs, with sign-off's, port by port. Everything here was run
on run release's routed database and parasitics (``base_eco``) with the
scripts of this change, and it will be made again by the next release run.

The mean
--------

We timed the routed database at each corner with the flow's routed SDC
less its driving cells, which is what the views were written with, and
added one setting at a time, in a scratch script that is not part of the
project. ``mean_clock_arrival`` of the sign-off helper
and the views' own mean over ``all_registers`` agreed to 0.2 ps at every
step.

::

   MEAN slow  views sdc              clk     views 1.9248 (n 8666, min 1.8286 max 2.0211)  signoff 1.9250 (n 8656)
   MEAN slow  views sdc, no derate   clk     views 1.9248 (n 8666, min 1.9248 max 1.9248)  signoff 1.9250 (n 8656)
   MEAN slow  + buf_4 on clocks      clk     views 2.1601 (n 8666, min 2.0521 max 2.2681)  signoff 2.1602 (n 8656)
   MEAN fast  views sdc              clk     views 0.8734 (n 8666, min 0.8297 max 0.9170)  signoff 0.8734 (n 8656)
   MEAN fast  + buf_4 on clocks      clk     views 0.9428 (n 8666, min 0.8956 max 0.9899)  signoff 0.9428 (n 8656)

.. list-table::
   :header-rows: 1

   * - clock, corner
     - old views' mean (ns)
     - driver's delay (ns)
     - driver's transition (ns)
     - derates, registers, extraction (ns)
     - mean (ns)
   * - ``clk``, slow
     - 1.925
     - 0.143
     - 0.092
     - 0.000
     - 2.160
   * - ``clk``, typical
     - 1.246
     - 0.084
     - 0.048
     - 0.000
     - 1.378
   * - ``clk``, fast
     - 0.873
     - 0.049
     - 0.020
     - 0.000
     - 0.943
   * - ``ctl_clk``, slow
     - 0.555
     - 0.085
     - 0.052
     - 0.000
     - 0.692
   * - ``ctl_clk``, fast
     - 0.256
     - 0.034
     - 0.008
     - 0.000
     - 0.298

The whole difference is the ``sg13g2_buf_4`` that the mode SDCs set on the
clock ports. Its own delay into the pin was read from sign-off's path
reports (``clk (in)`` 0.1506 ns late and 0.1362 ns early at slow), and the
rest is the 0.210 ns transition that it gives at ``clk`` (0.074 ns at fast),
where the views had none. The derates moved the midpoint by less than
0.1 ps, the ten SRAM clock pins that the views also counted by 0.2 ps, and
sign-off's own extraction in place of the flow's (``make parasitics`` of run
release) gave the same means to 0.1 ps.

The mean is now taken once, by ``tools/handoff_sdc.tcl``, as
``mean_clock_arrival`` once the functional SDC's drivers and derates are
set. It is folded into the hand-off SDCs, the views are written with the
driver's transition at every input, and the integration notes give the
same figures.

Port slack
----------

``make port-timing`` timed the views in a top of one instance with the
hand-off SDC of each mode, and ``tools/port_slack.py`` set the result beside
sign-off's timing facts of run release (``sta.tsv`` of each mode and
corner). Sign-off lists each endpoint once, with its worst path. An output
is its own endpoint, so every output compares exactly. An input is compared
through the endpoints whose worst path starts at it, which gives 2,019 of
the 2,364 port sides; that figure can lie above the input's own worst, so
only a views figure above sign-off's shows a difference of method.

To split the differences, the flat routed database was also timed with the
functional hand-off SDC at slow and fast (a scratch script, not part of the
project, with the same per-port search). Against it, sign-off differs only
by how it counts from the mean: it takes the reference register's late
arrival for an input's maximum and an output's setup, and its early arrival
otherwise, while the hand-off SDC counts from the mean, midway between them.

.. list-table:: Hand-off SDC on the flat database, less sign-off, ``func``
   :header-rows: 1

   * - ports
     - slow (ns)
     - fast (ns)
   * - inputs, setup and hold
     - +0.034 to +0.109
     - +0.015 to +0.048
   * - outputs, setup and hold
     - -0.109 to -0.034
     - -0.048 to -0.013

The spread is half the derates' spread at the reference register: 0.108 ns
for ``clk`` and 0.034 ns for ``ctl_clk`` at slow. Inputs whose sign-off
figure lies far above the others (down to -1.826 ns on ``cfg_addr[6]``
setup) are left out of the input rows: sign-off lists them only through
endpoints whose worst path starts there, which are not their worst.

The first views timed this way were less strict than the flat database on
the inputs, by up to 0.329 ns (``cfg_addr[1]`` setup at slow). A slow view
written with the derates set to 1 came out identical to the one with 5%, so
``write_timing_model`` leaves them out, and at the top the SDC's derates
reach only the clock-to-output arcs. The generator of the hand-off SDCs now
measures, for each input and clock, what the derates cost the slack of its
worst setup and hold path, and ``tools/views.tcl`` adds that to the view's
checks (162 entries at each corner, up to 0.122 ns at fast on ``cfg_addr``).

.. list-table:: Views less the flat database, ``func``, before and after the derate share
   :header-rows: 1

   * - ports
     - slow, before (ns)
     - slow, after (ns)
     - fast, before (ns)
     - fast, after (ns)
   * - inputs, setup
     - -0.023 to +0.329
     - -0.176 to +0.011
     - +0.003 to +0.126
     - -0.062 to +0.014
   * - inputs, hold
     - +0.035 to +0.252
     - -0.028 to +0.101
     - +0.011 to +0.094
     - -0.020 to +0.030
   * - outputs, setup
     - -0.024 to -0.007
     - the same
     - -0.018 to -0.005
     - the same
   * - outputs, hold
     - +0.007 to +0.022
     - the same
     - +0.004 to +0.016
     - the same

.. list-table:: Some inputs, ``func``, slow corner, setup / hold slack (ns)
   :header-rows: 1

   * - port
     - views before
     - views after
     - flat, hand-off SDC
     - sign-off
   * - ``rec_ready``
     - 0.521 / 0.998
     - 0.252 / 0.852
     - 0.244 / 0.879
     - 0.136 / 0.772
   * - ``cfg_addr[1]``
     - 2.611 / 1.208
     - 2.285 / 1.121
     - 2.282 / 1.133
     - 2.247 / -
   * - ``smp_i[2]``
     - 3.177 / 0.791
     - 3.041 / 0.656
     - 3.044 / 0.677
     - 2.936 / 0.569
   * - ``scan_in[8]``
     - 2.496 / 1.351
     - 2.343 / 1.203
     - 2.519 / 1.102
     - 2.411 / 0.994

What remains between the views and the flat database is at ``scan_in``,
whose pins carry up to 481 fF at slow. The chip's timer drives that as one
lumped load, which is slower than the routed net behind the pin, so the
views give those inputs up to 0.176 ns less setup slack and up to 0.101 ns
more hold slack. The figure falls with the pin's capacitance.

The largest difference of a budgeted port against sign-off is therefore
``scan_in[8]`` hold at slow, +0.209 ns (views 1.203 ns, sign-off 0.994 ns in
``func``): 0.108 ns from the mean and 0.101 ns from the lumped pin load. The
outputs of the views lie within 0.133 ns of sign-off's and below it.

The largest difference overall is ``rst_n`` at slow in ``shift``, +2.119 ns
(views 2.470 ns, sign-off 0.351 ns). The resets are timed by a maximum delay
with ``-ignore_clock_latency``, which the views cannot follow: their arc
holds the capture register's clock latency, and it is one arc for every
mode, since the views are written without case analysis. In ``func`` the
same arc gives 2.470 ns against sign-off's 3.203 ns. The resets' figures
from the views therefore say nothing about the bound, which only sign-off
checks.

Not run or not compared
-----------------------

- The flat hand-off timing covered ``func`` at slow and fast only.
- 345 port sides have no figure on one side or the other, marked by an
  empty difference: inputs whose every endpoint has its worst path from
  another start, the hold side of the resets, which a false path removes,
  and the ports that case analysis holds in a mode (``test_mode``,
  ``scan_en``, ``mbist_en``).

The tables below are generated by ``tools/port_slack.py``; ``make
port-timing`` writes the same tables to ``build/port_timing/port_slack.rst``
after each run of the views.

.. include:: views_1_port_slack_tables.rst
