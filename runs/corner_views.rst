Engine views at each corner
===========================

Up to release 1.1 the engine's Liberty views were written from the flow's
nominal extraction (``eco.spef``) at every corner, while sign-off times the
top with the wires 12% heavier at the slow corner and 12% lighter at the
fast one. Since release 1.2 the views stage takes each corner's wires as
sign-off does. The runs below were made in a working copy at commit
3da1009, on layouts built from the RTL of release 1.2 before the spares
and decap were added, both levels built with
``make THREADS=4 LEVEL=cnr_engine gds views`` and then
``make THREADS=4 LEVEL=cnr_top gds``. The nominal views used for reference
were written by the views stage of commit c9d41d2 from the same routed
engine, whose DEF and SPEF checksums did not change between the two
builds.

How sign-off scales the wires
-----------------------------

Sign-off extracts each layout once with the kit's nominal rules
(``IHP_rcx_patterns.rules``), with the cut resistances of the technology
LEF, and writes the same SPEF for every corner with only its capacitance
unit changed: ``*C_UNIT 1.12 PF`` at the slow corner, ``1 PF`` at the
typical and ``0.88 PF`` at the fast. Resistance stays nominal. The new
``parasitics`` stage (``flow/common/corner_parasitics.tcl``) does the same
on the routed engine and writes ``build/cnr_engine/parasitics/``. Each
corner's Liberty is then written in a session that loads only that corner
and reads only that corner's SPEF. The session stops with an error when
more than one corner is loaded, and the view constraints are still read
without their ``set_driving_cell`` lines, as they were before.

Read back in the router, a net of 2.23 fF of wire at the typical corner
reads 2.50 fF at the slow corner, so the scaled unit is honoured. The
extraction takes about a second. The typical view and the LEF abstract
come out byte for byte as before.

The flow's extraction is not sign-off's. Net by net, the engine's wires
extract 2.4% heavier in the flow than in sign-off's run (median, with 5%
of the nets below -1.4% and 5% above +9.7%), and 3.1% heavier in total
(375.7 pF against 364.2 pF at the typical corner).

Arcs that changed
-----------------

``scripts/view_arcs.py`` reads each arc at a clock slew of 0.1 ns, a data
slew of 0.1 ns and a load of 20 fF, and gives the worst pin of each port
group. Clock-to-output is the latest arc, and setup and hold are the largest.

.. table:: Arcs in ns, nominal views against the views at each corner

   =====================  ================  =========  =========  =========  =========
   Port group             Arc               Slow, old  Slow, new  Fast, old  Fast, new
   =====================  ================  =========  =========  =========  =========
   ``clk``                clock tree, late  1.365      1.406      0.639      0.620
   ``job_done``           clock to output   2.473      2.591      1.083      1.033
   ``job_ready``          clock to output   2.246      2.330      0.978      0.944
   ``load_valid``         clock to output   1.753      1.796      0.789      0.770
   ``store_data``         clock to output   2.180      2.260      0.967      0.934
   ``scan_out``           clock to output   2.410      2.481      1.070      1.037
   ``job_rotate``         setup             0.020      0.062      -0.047     -0.065
   ``load_return_data``   setup             -0.389     -0.392     -0.223     -0.218
   ``load_return_data``   hold              0.876      0.912      0.428      0.411
   ``phase_return_data``  hold              0.811      0.845      0.396      0.382
   ``scan_in``            setup             -0.022     0.015      -0.072     -0.087
   ``scan_in``            hold              0.812      0.837      0.412      0.401
   ``rst_n``              hold              0.759      0.793      0.376      0.360
   =====================  ================  =========  =========  =========  =========

At the slow corner every clock-to-output arc grew by 38 to 118 ps, and at
the fast corner each fell by 17 to 50 ps. The input checks moved by up to
40 ps either way, since they hold both the path to the capturing register
and the clock tree's delay to it.

The fast view carries the fast corner's delays. The engine timed alone in
the router, with each corner's SPEF and without derates, agrees with the
view at a clock slew of 0 and a 20 fF load within 11 ps on the functional
outputs at the slow corner and 10 ps at the fast corner. On ``scan_out[0]``
the view is 78 ps (3%) faster at the slow corner, which was not traced.

.. table:: Late clock-to-output in ns, engine timed alone against its view

   =================  ===========  ==========  ===========  ==========
   Pin                Slow, alone  Slow, view  Fast, alone  Fast, view
   =================  ===========  ==========  ===========  ==========
   ``store_data[8]``  2.218        2.207       0.904        0.901
   ``load_valid[0]``  1.749        1.744       0.737        0.735
   ``job_done``       2.567        2.538       1.008        0.998
   ``scan_out[0]``    2.507        2.429       1.031        1.004
   =================  ===========  ==========  ===========  ==========

Hierarchical against flat timing
--------------------------------

``make compare-hier-timing`` times the top's paths into and out of the
engines, in ``func`` mode, with setup at the slow corner and hold at the
fast corner. The hierarchical session links the top's sign-off netlist with
the engines as their views and reads the top's sign-off SPEF, as the top's
sign-off does. The flat sessions link both engines' netlists and read both
levels' SPEF, as ``make check-flat-timing`` does. The first flat session
takes the port budgets as the flat check does. Its mean clock arrival also
takes in the engines' registers and lies 75 ps earlier at the slow corner
(2.080 ns against 2.155 ns) and 35 ps earlier at the fast corner (0.871 ns
against 0.906 ns), which moves every path from or to a port by that much.
The second flat session counts the budgets from the hierarchical session's
register, so that only the views differ. The sign-off runs of both levels
(``--only parasitics``) gave the netlists and SPEF, and the six sessions
took 25 s with 4 threads.

.. table:: Worst crossing slack in ns, views at each corner

   =====================  ============  ======  ==========  ==================  ==========
   Crossing               Hierarchical  Flat    Difference  Flat, same budgets  Difference
   =====================  ============  ======  ==========  ==================  ==========
   Setup, into engines    +2.602        +2.579  -0.023      +2.579              -0.023
   Setup, out of engines  +2.731        +2.763  +0.032      +2.778              +0.047
   Hold, into engines     +0.105        +0.094  -0.011      +0.126              +0.021
   Hold, out of engines   +0.123        +0.126  +0.003      +0.126              +0.003
   =====================  ============  ======  ==========  ==================  ==========

.. table:: Worst crossing slack in ns, nominal views

   =====================  ============  ======  ==========  ==================  ==========
   Crossing               Hierarchical  Flat    Difference  Flat, same budgets  Difference
   =====================  ============  ======  ==========  ==================  ==========
   Setup, into engines    +2.641        +2.579  -0.062      +2.579              -0.062
   Setup, out of engines  +2.830        +2.763  -0.067      +2.778              -0.052
   Hold, into engines     +0.093        +0.094  +0.001      +0.126              +0.033
   Hold, out of engines   +0.143        +0.126  -0.017      +0.126              -0.017
   =====================  ============  ======  ==========  ==================  ==========

A negative difference means that the views promise more slack than the
netlist has. The worst paths are the same with both sets of views.

.. table:: Endpoints of the worst crossings

   =====================  =========================================================================
   Crossing               Path
   =====================  =========================================================================
   Setup, into engines    ``u_input_port.rotator_enable`` to ``engines[0].u_engine/job_rotate``,
                          flat to ``engines[0].u_engine/job_port[0]``
   Setup, out of engines  ``engines[0].u_engine/job_ready`` to ``u_scheduler.base_row[5]``
                          (flat on the flat check's budgets: an engine register to ``scan_out[0]``)
   Hold, into engines     ``scan_in[5]`` to ``engines[1].u_engine/scan_in[1]``, flat to the
                          ``SCD`` pin of ``u_butterfly.g_multiply[1].u_cmul.real_sine[2]``
   Hold, out of engines   ``engines[1].u_engine/load_element[6]`` to
                          ``u_bank_switch.load_lane_registers[1].held_element[6]``
   =====================  =========================================================================

The worst setup path through an engine is therefore +2.602 ns in
hierarchical timing and +2.579 ns flat (-23 ps, 39 ps better than with the
nominal views), and the worst hold path +0.105 ns and +0.094 ns (-11 ps).
On the same budgets that hold path reads +0.126 ns flat, 21 ps more than
the views give.

Pin by pin, over the 535 engine pins that are timed at both levels, the
flat slack on the same budgets less the views' slack ranges as follows. The
other five pins (``scan_en`` and ``job_index[1]`` of each engine, and
``job_done`` of ``engines[1]``) are constant or drive nothing.

.. table:: Flat less hierarchical slack per engine pin in ns, same budgets

   ==========  ==========================  ==============================  ======
   Views       Least                       Most                            Median
   ==========  ==========================  ==============================  ======
   Setup, new  -0.032 (``job_index``)      +0.064 (``scan_out``)           +0.015
   Setup, old  -0.114 (``job_done``)       +0.059 (``load_return_data``)   +0.033
   Hold, new   +0.001 (``phase_request``)  +0.033 (``job_index``)          +0.019
   Hold, old   -0.039 (``job_done``)       +0.044 (``phase_return_data``)  +0.036
   ==========  ==========================  ==============================  ======

With the views at each corner no engine pin shows more hold slack at the
top than the netlist has, where the nominal views overstated it by up to
39 ps. The setup overstatement fell from 114 ps to 32 ps, on crossings
with 2.6 ns to spare.

The hierarchical session agrees with the top's own sign-off timing (``signoff
run signoff/cnr_top.toml --only slack``) within 2 ps on the paths between
registers (+2.604 ns setup at ``job_rotate``, +0.123 ns hold at
``held_element[6]``), and within 4 ps on the scan input (+0.109 ns), whose
budgets sign-off counts from a register chosen without the memories' clock
pins. That sign-off run gave +0.850 ns setup and +0.042 ns hold for the
whole top.

What remains
------------

The views are built with the kit's cell Liberty (revision 0.1.4), while
sign-off and the flat sessions read the flow platform's copy (0.1.3), which
is faster. A further run of the comparison with the kit's cells at both
levels (``--cell-libs``) isolates the views themselves: per pin on the same
budgets, setup then ranges from -0.058 ns to +0.036 ns (median -0.010 ns)
and hold from -0.012 ns to +0.020 ns (median +0.006 ns). The views are
therefore not pessimistic in every arc, and the margin that the top sees
on them comes partly from the slower cell Liberty and the flow's heavier
extraction. The setup overstatement at ``job_rotate`` and ``job_index``,
up to 58 ps with matched cells, was not traced further.

``make check-flat-timing`` passed on the same folders, with +0.770 ns
setup and +0.006 ns hold. Its worst hold path is the input port
``s_axis_tdata[12]``, which sign-off gives +0.042 ns. The 36 ps between them
is about the 35 ps by which the flat check's mean clock arrival lies
earlier, since it takes in the engines' registers as well. On this top the
flat check's port hold margin is therefore close to zero although sign-off
shows 42 ps.

``make compare-hier-timing-self-test`` passed its four cases: a clean run,
a log with a spoilt slack, a views folder without the fast view and a fast
view whose cell has another name. Run on a folder without views, the
comparison ended with ``HIER TIMING FAIL: inputs`` and make failed.

The comparison covers ``func`` mode only, and neither the typical corner
nor the shift mode. It is not part of ``make checks`` or ``make signoff``.
The hand-off SPEF and Liberty of the top are written as before.

The comparison on the final layouts of release 1.2, with spares and decap,
is in the record of runs T15 to T17: there too the views overstate no
pin's hold slack, and they overstate setup by up to 23 ps.
