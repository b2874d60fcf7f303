Baryte-CNR design review
========================

The plan was reviewed before design work began by working concrete cases
through it: area and pins against the floorplan, timing budgets across the
level boundary and the corners, the clock and supply plans, and the design's
own hazards. Every fault below was shown with a failing case, and the plan
was fixed before the RTL was written. Rows 18 to 21 come from a second review of
the plan, whose cases were checked against the design as built. Row 22
is the change of release 1.1, made after release 1.0 had been handed to
chip integration, row 23 the layout of release 1.2, rows 24 to 30 a review of the power
plan of release 1.3 before its RTL was written, row 31 the findings on
release 1.2's layout that release 1.3 fixes, and rows 32 to 35 a review of
release 1.4's table-loaded rule and its spare-cell logic before the patch
was written. If you change the architecture, review it the same way and
add the result here.

Severity is serious when the case breaks the function, a target or the
floorplan, and minor when the fix is local and obvious once the case is seen.

.. list-table:: Review results
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - If the top loads an engine's next set only after its job completes,
       set swaps stretch a block to about 2,070 cycles (1,880 with a 6-cycle
       load path), more than the 1,920 available.
     - Serious
     - The engine issues its own loads ahead of need by the load latency,
       so each element arrives as a store frees its entry. A cycle model
       gives about 1,785 cycles, and the schedule is designed for 1,824.
     - Testbench run ``workload`` (``FIGURE block_cycles``)
   * - 2
     - A complex tone of amplitude 2,047 at a bin centre reaches 65,504
       after the forward transform, saturates at 32,767 and bends the bin's
       phase by up to 15 degrees. A bit-exact comparison cannot see it,
       because the model saturates the same way.
     - Serious
     - The dechirp writes at half the input scale, so the bin peaks at
       32,752.
     - Model tests of full-scale tones of both signs and of the I = Q
       corners against floating point (``model/test_model.py``), testbench
       run ``tone``
   * - 3
     - A table load that arrives among the samples of block n+1 changes the
       table while block n is in pass 2, so some rows of block n see old
       phases and some new, depending on engine progress.
     - Serious
     - A table load takes effect from the first block whose last sample
       follows the packet, and the header is held until every earlier block
       has finished pass 2.
     - Testbench run ``table``, model test of a load right after a block's
       last sample
   * - 4
     - The first block after reset reads 256 samples of history that nothing
       wrote (power-up contents, or samples from before a reset in traffic),
       so all 768 of its outputs are undefined.
     - Serious
     - Ring reads of samples before the first one written return zero.
     - Testbench runs ``reset`` and ``reset_min``, model test of the first
       block
   * - 5
     - With a registered reset, the stream ports leave reset in a different
       cycle from the engines, so a port can accept a beat while logic
       behind it is still in reset.
     - Serious
     - Every unit takes its reset from the same depth of the reset
       pipeline. The interface gives the latency and the minimum length, and
       a reset cuts an output block short without ``m_axis_tlast``.
     - Testbench runs ``reset`` and ``reset_min``, which offer beats around
       both reset edges
   * - 6
     - At exactly 1,920 cycles a block, an output stall of 2,000 cycles
       leaves 800 samples queued that never drain, so the next short stall
       drops ``s_axis_tready`` against the decimator.
     - Serious
     - The schedule is designed for 1,824 cycles, so a backlog drains at 96
       cycles a block. The longest stall absorbed is stated in
       Baryte-CNR interface, Hold and stall limits.
     - Testbench run ``stall``
   * - 7
     - The bank's clock-to-output of 6.62 ns leaves about 0.15 ns after
       derate and setup, less than the wire from its far pin to a register
       south of the band. Its inputs also need up to 0.92 ns of hold.
     - Serious
     - Every read-data bit is registered beside its pin, and the macros are
       clocked from an early branch about 1.5 ns ahead of the registers
       around them (Baryte-CNR specification, Sizes and margins).
     - Placed and routed timing runs in ``runs/``: SRAM read paths at the
       slow corner, hold at the fast corner
   * - 8
     - Sizing the outline as if the design were flat, with the engines
       hardened at 62% and the table along the south edge, needs about
       2.9 mm for the row below the band in a die 2.75 mm wide.
     - Serious
     - Utilization counts the standard cells of both levels plus the SRAM,
       the engines are hardened at about 70%, and the table stands turned
       between the engines.
     - ``scripts/check_floorplan.py`` on both levels (utilization,
       keep-out, pin sides, macro orientation)
   * - 9
     - The engine estimate is low. The register file alone is about 15,000
       cells and each 16 x 16 multiplier about 1,000 without adder cells, so
       an engine is 38,000 to 46,000 cells. An engine count chosen as the
       one nearest 110,000 cells could then fall to one, which halves the
       rate.
     - Serious
     - The estimates are 42,000 cells an engine and about 125,000 placed
       cells in all. ``ENGINES`` is chosen from 2 and 3, because one engine
       cannot sustain the decimated ADC rate.
     - First synthesis cell counts at each level in ``runs/``
   * - 10
     - The pass-2 twiddle written as W1024^(-n k1), with n the time index,
       gives output 33 the twiddle W1024^(-33) instead of W1024^(-1).
     - Minor
     - The twiddle is W1024^(-k1 m1), with m1 the output index of the
       inverse sub-transform.
     - Model test of the three passes against the direct block transform,
       every bit-exact testbench run
   * - 11
     - The first radix-2 cycle of pass 2 needs phases from four table
       words, both engines share the table's one port, and its
       clock-to-output is 5.2 ns.
     - Minor
     - Each engine reads its row's eight words into a phase buffer during
       the forward stages. The table unit arbitrates, and the read data is
       registered at the macro.
     - Testbench run ``table``, placed and routed timing runs in ``runs/``
   * - 12
     - With one engine the outline leaves 1.96 mm west of the keep-out for
       a band of banks 2.0 mm wide.
     - Minor
     - None needed. One engine cannot sustain the rate, so it is excluded
       (row 9).
     - ``scripts/check_floorplan.py`` at the chosen ``ENGINES``
   * - 13
     - A packet cut short by an early ``s_axis_tlast`` or by a reset leaves
       half a table word, and an idle parser takes the next beat from the
       middle of a packet for a header.
     - Minor
     - The table's byte masks are driven per 16-bit phase, and a beat that
       the parser cannot place starts a discard up to the next
       ``s_axis_tlast``. Row 18 later replaced the recovery after reset.
     - Parser tests in ``model/test_model.py``, testbench run ``config``
   * - 14
     - The two-port macro has no collision handling, and an output read can
       meet a pass-1 write on one word.
     - Minor
     - A write reaches port A only in a later cycle than the read of that
       word reaches port B.
     - Assertion in the bank wrapper on a read and a write of one address in
       one cycle
   * - 15
     - A ``scan_en`` registered at the engine boundary breaks the engine's
       chains in shift.
     - Minor
     - The engine's clock and scan ports are not registered.
     - Scan shift simulation through every chain
   * - 16
     - A turned bank's Metal4 supply pins run east to west, parallel to the
       Metal5 straps, and VDD! is only 47 um long, so the straps miss it.
     - Minor
     - TopMetal1 stripes are placed over each pin's span and joined to it
       through a via stack.
     - Supply connection check of the routed runs in ``runs/``
   * - 17
     - Channels 60 um wide offer about 150 usable tracks for the 176 or so
       signals that leave each channel through its south end.
     - Minor
     - Channels are at least 100 um wide, and the floorplan stops below
       that.
     - Floorplan script, routed runs in ``runs/``
   * - 18
     - Under the old parser rule the first configuration packet after every
       reset was discarded. A one-beat bad packet with ``s_axis_tlast``
       started a discard that ran to the next packet's last beat, so the
       good packet after it was lost too.
     - Serious
     - Fixed. Header beats carry 4'hA and data beats 4'h5 in bits 47:44.
       After reset the parser waits for a header, and a bad beat that
       carries ``s_axis_tlast`` ends its own discard (Baryte-CNR interface,
       Configuration packets).
     - Model tests of the first packet after reset and of a bad beat with
       ``s_axis_tlast``, testbench runs ``config`` and ``reset``
   * - 19
     - Samples interleaved with a table packet let later blocks reach pass 2
       while the load is still writing, so one block can use half old and
       half new phases.
     - Serious
     - Fixed. No sample may stand inside a packet. A sample that does ends
       the packet, every word written so far stays written, and the rest of
       the packet is discarded, so the table cannot change under a later
       block (Baryte-CNR interface, Configuration packets).
     - Model test of a sample inside a table packet, testbench runs
       ``config`` (a sample inside a packet) and ``table`` (packets on each
       side of a block boundary)
   * - 20
     - Engines that drift out of step send two lanes to one bank in one
       cycle, and neither the banks nor the engines' lanes can be stalled.
     - Serious
     - Handled. Both engines take their jobs in the same cycle and run
       identical programs, engine 0 takes job j and engine 1 job j + 2, the
       two lanes of an engine differ in element parity, and engine loads
       win over output reads (Baryte-CNR specification, Engine ports).
     - Assertions in the bank switch and the bank wrapper on one access per
       bank port, lockstep and lane parity, in every testbench run and
       under random output stalls in run ``stall``
   * - 21
     - A table update in traffic holds the input stream for thousands of
       cycles, and a decimator built for short holds overflows.
     - Serious
     - No design change, because the hold is what keeps a load exact
       (row 3). Baryte-CNR interface, Hold and stall limits, gives the rule
       for the hold, the longest hold of 3,424 cycles and the 1,575 samples
       that the decimator must buffer for it and a full table load.
     - Testbench run ``rate``, which has no output stall and fails when its
       fixed-rate source queues more than 1,473 samples (709 measured), and
       run ``stall``
   * - 22
     - A chip that sends samples after reset and before it loads the phase
       table gets every block rotated by the table SRAM's power-up contents,
       because ``ROTATOR_ENABLE`` reset to 1 in release 1.0 and reset does
       not clear the table. The range FFT sees wrong samples with nothing to
       mark them, and a four-state simulation shows them unknown.
     - Serious
     - Fixed in release 1.1. ``ROTATOR_ENABLE`` resets to 0, so the block
       rotates by 0 until the chip loads the table and writes the bit
       (Baryte-CNR interface, Registers). The top of release 1.1 is an ECO
       on the routed top of release 1.0 (Baryte-CNR specification,
       Releases).
     - Testbench run ``power_up`` (samples after reset with no table load
       and no register write, checked against the model with the rotator
       off, from a random start), the four-state check of block 0 before any
       table load, the model's reset test, and the register write after
       the table load in every case that needs the rotator
   * - 23
     - Release 1.1 changed one register and still needed new cells in the
       base layers, because neither level had a spare cell. Neither level
       had decap beside its clock network, and the engine's Liberty views at
       the slow and fast corners came from nominal extraction, which put the
       top's hold at the engine crossings up to 39 ps on the unsafe side of
       flat timing.
     - Minor
     - Fixed in release 1.2, laid out again from the RTL of release 1.1 with
       spare clusters and decap at both levels (Baryte-CNR specification,
       Spare cells and Decap) and each engine view written from the
       extraction scaled to its corner. The pins, outline and constraints
       of release 1.1 are kept.
     - The floorplan check's spare and decap items, each seen to fail in its
       self-test, the equivalence proofs of both levels, the scan shift
       simulation through every chain with the spare flops in it, the
       comparison of hierarchical and flat timing at the crossings, the
       comparison of the hand-off views with release 1.1's, and runs T15 to
       T17
   * - 24
     - The power plan's split did not add up. Two engines at their 40.5 mW
       share with the SRAMs and the top's cells of release 1.2 give 108.2 mW,
       and recomputed from run T15 the measures left each engine at 40.6 mW.
       The largest item was missing: the register-file entries' data inputs
       follow their bank's write bus while the clock is gated, 5.1 mW an
       engine.
     - Serious
     - Measure P7 holds each group of four entries' write bus at 0 unless
       the group is written, the estimates of P1, P5 and P6 are corrected,
       and the engine's share is 40.4 mW (Baryte-CNR specification, Power).
     - The sign-off command's ``power_mw`` goals at both levels and
       ``make power-breakdown``
   * - 25
     - Counters at the top looked quiet by their mean bit changes (7%), but
       their lowest bit changes in 40% of cycles, and they have a reset. A
       gate on the input ring's ``slot`` with ``write_valid`` as enable keeps
       its old value through a reset in mid-traffic, so the first sample
       after the reset goes to the wrong slot.
     - Serious
     - Registers with a reset and counters stay on the free-running clock.
       P6 gates only the phase table's request rows and the input port's
       table address.
     - Testbench runs ``reset`` and ``reset_phase``
   * - 26
     - A mutant that holds a new gate's enable at 1 loads its register in
       every cycle, as release 1.2 did, and changes no output. So do P1's
       enable without ``partial_valid`` and P3's ``job_port`` enable
       inverted, because the job fields are steady before ``job_start``. The
       engine's control figure by its own testbench was 70% in run T15, the
       release bar, so one such draw fails the engine.
     - Serious
     - The enables have one term for each condition and no redundant term.
       The mutants that the sign-off command draws in the release 1.3 RTL
       are run, and each survivor that a stimulus can reach gets new case
       files for the locked testbench. Mutants that change no output are
       listed as such.
     - Sign-off ``mutants`` at both levels on the release 1.3 RTL
   * - 27
     - P2's enable was to come from ``zero_next``, whose rotation term waits
       for the phase buffer's two read multiplexers and a 16-bit compare.
       With the gate's earlier clock and larger setup that path was
       estimated at +0.26 ns, the engine's worst.
     - Minor
     - The enable is decoded from the command alone (index, step and
       output number), and rotation-rule lanes load with every command.
     - Engine setup at the slow corner in sign-off
   * - 28
     - P3 gates the port registers with the engine's tightest hold,
       ``load_return_data_port`` at +0.054 ns at the fast corner, and the
       gate's delay could take it below 0. The plan also said that every
       enable comes from a register, which P3's do not.
     - Minor
     - The tree balances gated and free registers alike, and hold is
       repaired in the flow. The plan names the port enables.
     - Engine hold at the fast corner in sign-off
   * - 29
     - The dechirp shares ``cnr_cmul`` with its ``bypass`` tied to 0, so P1
       would leave 32 flops there behind a gate that never opens.
     - Minor
     - ``cnr_cmul`` takes a parameter ``BYPASS``, and the dechirp's instance
       leaves the pass-through path out.
     - Top synthesis and the sign-off command's power report
   * - 30
     - Read literally, P4 also gates ``u_address.valid``, which would then
       stay at 1 after the first butterfly, so the butterfly would write
       stale results back in idle cycles.
     - Minor
     - P4 names its registers, and the valid bits keep loading in every
       cycle.
     - Testbench run ``workload`` and the register file's assertions
   * - 31
     - In run T15 the top's worst setup path (+0.886 ns) was the read of
       ``ring_banks[2]`` bit 22, whose read register legalization had
       moved out of the bank channel's soft blockage, 550 um from its pin,
       with 0.43 ns of wire and repair buffers. 126 of the 320 read
       registers lay more than 300 um from their pins. The hand-off
       constraints counted the port budgets from a spare flop
       (``spare_c012_13``), which a metal change could wire into the
       design. The decap need followed run T12's clock power.
     - Minor
     - Fixed in release 1.3. Each read register is placed on the free site
       nearest its pin and held there (Baryte-CNR specification, SRAM
       read), the budgets count from a functional register whose clock net
       no spare cell shares (Baryte-CNR integration notes), and each
       region's decap need is derived again from the new power.
     - The floorplan check's read-register item, seen to fail on run T15's
       layout and in its self-test, the sign-off command's timing checks,
       and the decap items of the floorplan check
   * - 32
     - The ``reset`` case (segment 2) and the ``sweep`` case (stream 1)
       write ``ROTATOR_ENABLE`` = 1 after a reset without a table load and
       expect the kept table. Release 1.4 rotates those blocks by 0, so
       runs ``reset``, ``reset_sweep`` and ``reset_phase`` fail with the
       model of release 1.3, and with the cases only regenerated no case
       would tell 1.3 from 1.4. Stream 1 of ``sweep`` would then cut pass 2
       with the rotation off.
     - Serious
     - The patch of release 1.4 also gives the model the table-loaded state
       and regenerates both cases. Stream 1 of ``sweep`` loads one word
       after its reset, so that its cuts still meet a rotating pass 2, and
       the case folder ``table_state`` tests the rule.
     - ``make eco-model`` and ``make eco-bench`` (every run of the locked
       testbench on the patched copy, with run ``reset`` on
       ``table_state``), that run seen to fail on the release 1.3 RTL and
       on three mutants of the new register
   * - 33
     - The interface first stated the rule by cycle: the bit is set when
       the word's second beat is written, and read at the block's last
       sample. A sample right behind that beat is parsed two cycles before
       the bit rises, yet the block is rotated, because the scheduler reads
       the bit when pass 2 starts.
     - Minor
     - The rule is stated in the order of the input stream (Baryte-CNR
       interface, Table state), as the model and the hardware behave.
     - Stream 10 of ``table_state``, whose first sample follows a word's
       second beat directly
   * - 34
     - The interface said that a chip that enables the rotator before its
       load gets no block rotated by old or power-up contents. One completed
       word sets the bit, so a one-word load leaves 1,020 phases at their
       power-up values, which the four-state simulation shows as X.
     - Minor
     - The interface says that the bit records a load that has begun and
       that the whole table must be sent after every reset. The model keeps
       its error for a phase never loaded.
     - Model unit test that expects that error
   * - 35
     - The integration notes and the README still said that the table is
       kept through a reset with nothing more to do, and listed the
       enable-before-load hazard as open.
     - Minor
     - Both tell the chip to load the table after every reset and describe
       release 1.4.
     - None (documents)
   * - 36
     - The locked testbench offers filler beats in the three edges before
       each reset, so no run places a reset while a table data beat is in
       the input port or a write is in the table's write queue, and the
       rule for those corners rested on the trace of rows 32 to 35.
     - Minor
     - Release 1.5 adds a top-level test of its own that resets at those
       corners, during a held header and at the end of a one-word load,
       and offers a beat in every cycle of each reset. It checks every
       table write at the RAM, that no beat taken in a reset's first two
       edges is written, that no handshake completes in reset, that the
       first beat is taken at f+5, and every output against the model.
     - ``make table-reset``, seen to fail on a copy whose write queue keeps
       a write that arrives as the reset acts (``make table-reset-mutant``)
