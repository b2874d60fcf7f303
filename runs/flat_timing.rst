Flat timing of runs T6 and T10
==============================

Sign-off times the top level against the engine's Liberty views, so it
never sees a path inside an engine and never checks the views themselves.
``make check-flat-timing`` times ``cnr_top`` flat instead. It links the
top's routed netlist with both copies of the engine's netlist
(``engines[0].u_engine`` and ``engines[1].u_engine``) and the memories'
Liberty from the kit, reads each level's extracted parasitics (the engine's
at each instance) and the top's own constraints with their port budgets,
and times both modes at the slow and fast corners, one corner a session.
It fails on negative slack, an unconstrained endpoint or any other gap
that ``check_setup`` finds, a driven net without parasitics, a missing
file, a timer warning it does not know and a log line it cannot read. Its
self-test reads a clean session, then fails a spoilt log line, constraints
with a 3 ns period and no output delays on the output stream, and an
engine folder without parasitics.

The check reads ``layout/final.v`` and ``parasitics/CORNER.spef`` from the
sign-off folders that ``FLAT_TOP_RUN`` and ``FLAT_ENGINE_RUN`` name
(``build/signoff/cnr_top`` and ``build/signoff/cnr_engine`` by default).
The check was first run on copies of both folders of sign-off run T6, and
then, after the antenna repair of run T7, on the folders of the release run
T10 (``make check-flat-timing`` in the clean checkout of run T9, commit
749bc99). The figures below are those of T10. The four sessions took 14 s
with 8 threads, and the check ended with ``FLAT TIMING PASS``. The T6 run
gave the same figures within 10 ps.

Results
-------

.. table:: Worst slack in ns, flat (T10) against the top's sign-off (T9)

   ======  ======  ===========  ===============  ==========  ==============
   Mode    Corner  Setup, flat  Setup, sign-off  Hold, flat  Hold, sign-off
   ======  ======  ===========  ===============  ==========  ==============
   func    slow    +0.768       +1.160           +0.273      +0.305
   func    fast    +2.754       +2.757           +0.054      +0.043
   shift   slow    +18.548      +18.551          +0.273      +0.305
   shift   fast    +21.551      +21.516          +0.054      +0.043
   ======  ======  ===========  ===============  ==========  ==============

TNS is 0 for setup and hold in every session. The worst setup path lies
inside an engine, from ``engines[1].u_engine/load_return_entry_port[1]`` to
a register-file clock gate, at +0.768 ns against the engine's own +0.764 ns
at sign-off. The worst hold path is the input port ``s_axis_tdata[35]`` to
``u_input_port.entries[1].held[35]`` at +0.054 ns (+0.051 ns at sign-off).

.. table:: Worst path of each class in ns, setup at func and slow, hold at the fast corner in either mode

   ============================  ======  ======  ===============================================================
   Class                         Setup   Hold    Worst setup path, then worst hold path
   ============================  ======  ======  ===============================================================
   Top register to engine        +1.970  +0.203  ``u_scheduler.block[0]`` to ``engines[0].u_engine/job_start_port``,
                                                 ``u_reset_pipeline.rst_n_second`` to ``engines[1].u_engine/rst_n_port``
   Engine register to top        +2.461  +0.138  ``engines[0].u_engine/u_sequencer.job_done`` to ``u_scheduler.blocks_past_pass2[2]``,
                                                 ``engines[1].u_engine/u_sequencer.load_element[7]`` to ``u_bank_switch.load_lane_registers[1].held_element[7]``
   Memory to register            +1.155  +1.155  ``ring_banks[3]`` ``B_DOUT[15]`` to ``ring_banks[3].u_ring_bank.read_data[15]``,
                                                 ``u_phase_ram`` ``A_DOUT[0]`` to ``u_phase_ram.read_data[0]``
   Register to memory            +3.807  +0.259  ``u_bank_switch.ring_read_enable[1]`` to ``ring_banks[1]`` ``B_MEN``,
                                                 ``u_phase_table.ram_data[0]`` to ``u_phase_ram`` ``A_DIN[0]``
   Input port to register        +1.578  +0.054  ``m_axis_tready`` to ``u_output_unit.fifo_count[2]``,
                                                 ``s_axis_tdata[35]`` to ``u_input_port.entries[1].held[35]``
   Register to output port       +1.755  +0.168  ``u_bank_switch.store_lane_registers[2].held_data[25]`` to ``scan_out[11]``,
                                                 ``u_phase_table.ram_data[46]`` to ``scan_out[9]``
   ============================  ======  ======  ===============================================================

The memory read paths agree with sign-off (+1.160 ns there), as the
memories' clock pins sit on the same early branch in both sessions.

The top's hold slack of +0.043 ns
---------------------------------

This comparison was made on the parasitics of run T6 and was not repeated
on T10. The top's sign-off hold slack is the same in T9 (+0.043 ns), and
the flat worst hold is the same in T10 (+0.054 ns).

At sign-off the top's hold slack at the fast corner is set by four scan
inputs that run through one input buffer each into an engine's unregistered
``scan_in`` pin. The engine's view ends each path with a hold check at that
pin. The flat session follows each path to the first flop of its chain, the
``SCD`` pin of ``u_butterfly.g_multiply[1].u_cmul.real_sine[2]`` for chain 1
and of ``u_coefficient.g_generator[3].u_cossin.product_direct_step[20]`` for
chain 0, behind the engine's own input buffer.

.. table:: Hold slack at the fast corner in ns, func and shift alike

   ======================================================  ===============  ======
   Path                                                    Sign-off (view)  Flat
   ======================================================  ===============  ======
   ``scan_in[5]`` to ``engines[1].u_engine/scan_in[1]``    +0.043           +0.076
   ``scan_in[4]`` to ``engines[1].u_engine/scan_in[0]``    +0.048           +0.086
   ``scan_in[1]`` to ``engines[0].u_engine/scan_in[1]``    +0.055           +0.088
   ``scan_in[0]`` to ``engines[0].u_engine/scan_in[0]``    +0.060           +0.098
   ======================================================  ===============  ======

For the worst path the times at the engine's pin compare as follows. The
flat arrival is taken at the input of the engine's first cell, 1 ps of wire
behind the pin, and the flat required time is the flop's required time less
the delay from there to ``SCD``.

.. table:: ``scan_in[5]`` at ``engines[1].u_engine/scan_in[1]``, fast corner, in ns

   ====================================================  ===============  ======
   Time                                                  Sign-off (view)  Flat
   ====================================================  ===============  ======
   Clock at the budgets' reference register, early       0.898            0.902
   Arrival at the pin                                    0.949            0.953
   Required at the pin                                   0.906            0.877
   Required, less the clock at ``clkbuf_leaf_1_clk/X``   0.484            0.459
   ====================================================  ===============  ======

The arrival agrees within 1 ps once the reference register is taken out
(port to pin 0.051 ns at sign-off and 0.052 ns flat). The view asks for
25 ps more at the pin than the flat netlist does. Two more flat sessions of
the same netlist at the fast corner find the cause. With the kit's cell
Liberty, which the views were written with, the table's last row reads
0.473. With the engine's parasitics
from the flow as well, which the views were written from, it reads 0.487,
within 3 ps of the view. The view therefore agrees with the flat netlist
when both are built from the same cells and wires. It is 14 ps pessimistic
because it was written from the flow's nominal extraction rather than the
fast corner's, and 13 ps because the kit's cell Liberty is slower than the
platform copy that sign-off reads. Flat, the hold margin on these paths is
larger, not smaller, than sign-off shows.

Differences from sign-off
-------------------------

The check reads the cells' Liberty from the flow platform's copy (revision
0.1.3), as sign-off does. Synthesis, layout and the engine's views use the
kit's revision 0.1.4. With the kit's cells the same four sessions give
+0.622 ns setup at func, slow and +0.019 ns hold at the fast corner, both
met but 0.146 ns and 0.035 ns below the figures above.

The port budgets count from the mean clock arrival at the registers. In
the flat session that mean takes in the engines' 10,800 registers and the
memories' 17 clock pins besides the top's 2,476 registers, so it moves
from 2.256 ns to 2.209 ns at the slow corner and from 0.946 ns to 0.949 ns
at the fast corner (the memories account for 2 ps and 1 ps of it). The
reference register then lies in an engine, which shares less of the tree
with the top's port registers. Port path slacks move with it, most at
``scan_out[11]`` (setup +1.755 ns flat against +1.956 ns at sign-off).

What was not timed
------------------

No path class stayed out. ``check_setup`` found no unconstrained endpoint
or other gap in any session, every class had timed paths, and every driven
net had parasitics on both sides of the engine pins. The 256 drivers
without parasitics are the read-data outputs of the eight banks' port A,
which only writes and drives nothing. The flat run leaves out the typical
corner, crosstalk (couplings count as ground, as at sign-off) and the slew,
capacitance, fanout and pulse-width checks, which sign-off makes at each
level.
