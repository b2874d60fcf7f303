Baryte-CNR specification
========================

Baryte-CNR is the chirp-nonlinearity resampler of an FMCW lidar receiver. It
sits between the receiver's AFE decimator and the range FFT. It takes dechirped
beat samples, corrects the chirp nonlinearity in the frequency domain and sends
the corrected samples on. Every block of 1024 samples is transformed, each bin
is rotated by its own phase from a loaded table, and the block is transformed
back. Overlap-save with a 256-sample overlap makes the block transform a
continuous filter, so 768 samples leave for every 768 that arrive.

The block is a hard macro on IHP SG13G2, clocked at 130 MHz (7.69 ns) at the
slow corner (1.08 V, 125 C). From release 1.5 the same layout also serves a
150 MHz grade (6.666 ns), which takes a decimated rate of 60 MS/s. It is
built at 150 MHz and signed off at both grades. It is built in two levels. The FFT engine
``cnr_engine`` is hardened once and placed twice, and the top level ``cnr_top``
holds the nine SRAM macros and every other unit. The number of engines is the
parameter ``ENGINES`` of ``cnr_top``. It is 2, which synthesis showed to be
nearest the planned size (see the run records). One engine cannot sustain the
decimated ADC rate, and three engines would give six lanes into four banks.

Data flow
---------

.. table:: Units

   ===================  ============  ==========================================================
   Unit                 Level         Function
   ===================  ============  ==========================================================
   Input port           top           Splits the input stream into samples and configuration beats, parses packets
   Dechirp              top           Rotates each sample by the conjugate of its phase error, at half scale
   Input ring           top           Four 512x32 two-port banks, 2048 samples
   Scheduler            top           Starts blocks and passes, hands sub-transforms to the engines in pairs
   Bank switch          top           Registered paths between engine lanes, output unit and the eight banks
   Phase table          top           One 256x64 single-port table with its load, read and arbitration logic
   Output unit          top           Reads a finished block in natural order, drops the overlap, sends 768 samples
   FFT engine           cnr_engine    Register file, radix-4/radix-2 butterfly, coefficient units, sequencer
   ===================  ============  ==========================================================

Samples enter on the west edge, pass through the dechirp into the input ring,
are transformed by the engines through the transpose buffer in three passes,
and leave from the output unit on the east edge.

Number formats
--------------

All internal samples are complex, with 16-bit two's complement I and Q packed
into one 32-bit word (I in bits 15 to 0, Q in bits 31 to 16). Coefficients
(cosine and sine values, twiddles) are 16-bit two's complement with 15
fraction bits.

Two operators are used throughout.

``rnd(x, n)``
   Divides the integer ``x`` by 2^n and rounds to nearest, ties away from
   zero: ``sign(x) * floor((|x| + 2^(n-1)) / 2^n)``. For ``n = 0`` it returns
   ``x``.

``sat(x)``
   Limits ``x`` to the 16-bit range -32768 to 32767.

Every product is rounded with ``rnd`` before it is summed, and every sum is
saturated with ``sat``. A rounded product is kept at full width until its sum
is saturated.

Complex coefficient multiply
   ``mul(a, w, n)`` multiplies the sample ``a = ar + j ai`` by the coefficient
   ``w = c + j s``::

      re = sat(rnd(ar * c, n) - rnd(ai * s, n))
      im = sat(rnd(ar * s, n) + rnd(ai * c, n))

   The engines use ``n = 15``. The dechirp uses ``n = 16``, which writes the
   rotated sample at half the input scale.

Cosine and sine generator
-------------------------

One generator design serves the dechirp, the twiddles and the rotator. It maps
a 16-bit phase ``p`` in turns (one turn is 65536) to ``gen(p) = (c, s)``, an
approximation of ``32767 * (cos, sin)(2 pi p / 65536)``.

The quarter-wave table has 257 entries::

   T[i] = round(32767 * sin(2 pi i / 1024)),  i = 0 .. 256

where ``round`` is to nearest, ties away from zero, computed in double
precision. ``T[0] = 0`` and ``T[256] = 32767``.

The phase is split into a coarse index ``k = p[15:6]``, with quadrant
``q = k[9:8]`` and table index ``i = k[7:0]``, and a fine part ``f = p[5:0]``.

.. table:: Coarse values by quadrant

   ====  ===============  ===============
   q     S0               C0
   ====  ===============  ===============
   0     T[i]             T[256 - i]
   1     T[256 - i]       -T[i]
   2     -T[i]            -T[256 - i]
   3     -T[256 - i]      T[i]
   ====  ===============  ===============

The fine part corrects to first order. The angle step is
``d = 201 * f`` (0 to 12663), where 201 is 2 pi * 32 rounded, so that the
fine angle in radians is ``d / 2^21``::

   c = sat(C0 - rnd(S0 * d, 21))
   s = sat(S0 + rnd(C0 * d, 21))

The twiddles of 32-point and 1024-point transforms are multiples of 64 in
``p``, so ``f = 0`` and they carry no correction error.

Engine coefficient rule
   In the engines, a coefficient whose phase is 0 is applied as an exact
   identity, without a multiply. Every other engine coefficient is
   ``mul(a, gen(p), 15)``. The dechirp always multiplies.

Dechirp
-------

Each sample beat carries ``I = tdata[11:0]`` and ``Q = tdata[23:12]`` as
12-bit two's complement, and the reference-phase error in ``tdata[47:24]`` as
24 bits in turns with 8 integer and 16 fraction bits. Only the fraction
``phi = tdata[39:24]`` is used. The register ``DECHIRP_OFFSET`` is added::

   p     = (-(phi + DECHIRP_OFFSET)) mod 65536
   x     = mul(I + j Q, gen(p), 16)

So the sample is rotated by the conjugate of its phase and halved. The halving
keeps a full-scale tone at a bin centre at 32,752 or less after the forward
transform (32,736 to 32,742 with the rounding above), where 2047 at full scale
would give 65,504 and saturate. An input whose
magnitude exceeds 2048 can still clip in the transform.

The rotated sample with index ``s`` (counted from 0 after reset) is written to
ring slot ``s mod 2048``.

Block transform
---------------

Block ``b`` (counted from 0 after reset) is the 1024 samples
``x[n] = sample(768 b - 256 + n)``, ``n = 0 .. 1023``. A sample with a
negative index, which only block 0 has, reads as zero. So the first block is
processed as if preceded by 256 zero samples, and the first 768 inputs give
the first 768 outputs.

The 1024-point transform is done as 32 x 32. With ``n = 32 n1 + n2`` and
``k = k1 + 32 k2`` the forward transform is::

   Y[k1, n2]       = W1024^(n2 k1) * sum_n1 x[32 n1 + n2] W32^(n1 k1)
   X[k1 + 32 k2]   = sum_n2 Y[k1, n2] W32^(n2 k2)

and with ``m = m1 + 32 m2`` the inverse of the rotated bins
``Z[k] = X[k] exp(-j theta_k)`` is::

   U[k1, m1]       = W1024^(-k1 m1) * sum_k2 Z[k1 + 32 k2] W32^(-m1 k2)
   y[m1 + 32 m2]   = sum_k1 U[k1, m1] W32^(-m2 k1)

where ``WN = exp(-2 pi j / N)``.

32-point transform
~~~~~~~~~~~~~~~~~~

Every sum above is one 32-point decimation-in-frequency transform
``dif(a, dir, h, out)`` of a vector ``a[0..31]`` in natural order. ``dir`` is
forward or inverse, ``h = (h1, h2, h3)`` says which stages halve, and
``out(k)`` is the phase of the coefficient applied to output ``k``. A stage
that halves applies ``rnd(., 1)`` to each exact sum before ``sat``. Let
``w = -j`` for forward and ``+j`` for inverse, and let ``sg = -1`` for forward
and ``+1`` for inverse.

Stage 1, radix 4
   For ``m = 0 .. 7``, with inputs ``a[m + 8 l]`` for ``l = 0 .. 3``:
   ``y_q = sat(rnd(sum_l a[m + 8 l] w^(l q), h1))`` for ``q = 0 .. 3``, then
   ``z[m + 8 q] = y_q`` times the coefficient of phase
   ``(sg * 2048 * q * m) mod 65536``.

Stage 2, radix 4
   For each group ``g = 0 .. 3`` and ``m = 0, 1``, with inputs
   ``z[8 g + m + 2 l]``: ``y_r = sat(rnd(sum_l z[8 g + m + 2 l] w^(l r), h2))``,
   then ``u[8 g + m + 2 r] = y_r`` times the coefficient of phase
   ``(sg * 8192 * r * m) mod 65536``.

Stage 3, radix 2
   For ``b = 0 .. 15``:
   ``v[2 b] = sat(rnd(u[2 b] + u[2 b + 1], h3))`` and
   ``v[2 b + 1] = sat(rnd(u[2 b] - u[2 b + 1], h3))``.

Output
   Position ``p = 8 q + 2 r + s`` holds output ``k = q + 4 r + 16 s``, which is
   ``v[p]`` times the coefficient of phase ``out(k)``.

The exact sums of stage 1 and 2 need 18 bits, and those of stage 3 need 17.
The multiplication by ``w^(l q)`` only swaps and negates, and is exact.
Where the registers hold each value is the engine's choice.

Passes
~~~~~~

The three passes run through one half of the transpose buffer, a 32 x 32
array whose element ``(r, c)`` is row ``r`` and column ``c``.

.. table:: Passes

   ====  ================  ============================  ==================  ======================================  ===========  ==========================
   Pass  Job index j       Loads (element e)             Transforms          Output coefficient phase ``out(k)``     Stores       Element of the store
   ====  ================  ============================  ==================  ======================================  ===========  ==========================
   1     column ``n2``     ring sample ``32 e + j``      forward, h=(1,1,0)  ``(-64 j k) mod 65536``                 ``(k, j)``   ``k1 = k``
   2     row ``k1``        ``(j, e)``, ``n2 = e``        forward, h=(1,1,1)  ``(-theta_(j + 32 k)) mod 65536``       (kept)       (none)
   2     row ``k1``        (the forward result)          inverse, h=(1,1,0)  ``(64 j k) mod 65536``                  ``(j, k)``   ``m1 = k``
   3     column ``m1``     ``(e, j)``, ``k1 = e``        inverse, h=(1,1,1)  0                                       ``(k, j)``   ``m2 = k``
   ====  ================  ============================  ==================  ======================================  ===========  ==========================

In pass 2 the forward result of row ``k1`` stays in the register file, its
output ``k`` being ``Z[k1 + 32 k]``, and the inverse transform takes it as its
natural-order input. When the rotator is off (``ROTATOR_ENABLE = 0``) the
rotation phases are 0. Across the forward transform there are five halvings,
and five across the inverse, so the forward result is the DFT over 32 and the
block comes back at the scale that the dechirp wrote.

Output sample ``m`` of block ``b`` is ``y[m]``, at position
``(m >> 5, m & 31)``. Samples ``m = 0 .. 255`` are the overlap and are
dropped, so block ``b`` sends the corrected samples ``768 b`` to
``768 b + 767``.

Memories
--------

All macros stand behind wrappers (``cnr_bank``, ``cnr_phase_ram``). The
wrappers tie A_DLY and B_DLY to 1, the BIST inputs inactive, and the banks'
byte masks to full words.

.. table:: Macros

   ======================  ===============================  ==================  ==========================================
   Instances               Macro                            Use                 Ports
   ======================  ===============================  ==================  ==========================================
   ``u_ring_bank[0..3]``   RM_IHPSG13_2P_512x32_c2_bm_bist  input ring          A writes from the dechirp, B reads for pass 1
   ``u_xpose_bank[0..3]``  RM_IHPSG13_2P_512x32_c2_bm_bist  transpose buffer    A writes from the engines, B reads for the engines and the output unit
   ``u_phase_ram``         RM_IHPSG13_1P_256x64_c2_bm_bist  phase table         writes from configuration, reads for pass 2
   ======================  ===============================  ==================  ==========================================

Bank skew
   Ring slot ``a`` (0 to 2047) has row ``R = a >> 5`` and column
   ``C = a & 31``. It lies in bank ``(R + C) & 3`` at word ``8 R + (C >> 2)``.
   Transpose element ``(r, c)`` of half ``h`` lies in bank ``(r + c) & 3`` at
   word ``256 h + 8 r + (c >> 2)``. Block ``b`` uses half ``b & 1``.

   Four consecutive elements of a row or a column therefore lie in four
   different banks. Block ``b`` starts at slot ``(768 b - 256) mod 2048``, a
   multiple of 32, so a pass-1 column read walks consecutive ring rows.

Phase table
   Word ``8 k1 + w`` holds the phases of bins ``k1 + 32 (4 w + i)`` for lanes
   ``i = 0 .. 3``, lane ``i`` in bits ``16 i + 15`` to ``16 i``. A row ``k1``
   of pass 2 reads its eight consecutive words. Reset does not clear the
   table, which you must load before the first block reaches pass 2.

Table loaded
   From release 1.4 the phase table unit holds the register
   ``table_loaded`` of Baryte-CNR interface, Table state. Its next state is
   ``~reset & (table_loaded | (ram_write & ram_mask[3]))``, so it is set by
   the table's write of lanes 2 and 3 of a word, one cycle after the write
   is presented to the macro, and cleared by reset. The scheduler gives a
   job of pass 2 its rotation flag as ``ROTATOR_ENABLE & table_loaded``.
   A table header waits until every earlier block has finished pass 2, and
   its words reach the macro a few cycles after their beats, hundreds of
   cycles before a later block can start pass 2. The register therefore
   changes only between the pass-2 jobs of different blocks, and every job
   of a block sees the same flag.

SRAM timing
   The banks' clock-to-output is 6.62 ns at the slow corner, which leaves no
   time for wire or logic. Every read-data bit is registered beside its pin
   before any selection, and the nine macros are clocked from an early branch
   of the tree, about 1.5 ns ahead of the registers around them. The table's
   read data is also registered at the macro (5.2 ns clock-to-output).

Collisions
   The macros have no collision handling. A write to a word reaches port A
   in a later cycle than any read of that word reaches port B. The testbench
   asserts, for every bank, that no cycle has a read and a write of one
   address, and that no port has two requests.

Engines
-------

The register file has 64 entries of 32 bits, with four read and four write
ports for the butterfly and two of each for the lanes. It holds two sets of
32 entries, and the engine alternates between them, so that a stage of one
set issues while the previous stage of the other set is still in the loop.
Every entry is written through its own clock gate.

A register-file read reaches the butterfly's input registers in one cycle.
From a register-file read to the write-back of its result the butterfly takes
at most 8 cycles.

Engine ports
~~~~~~~~~~~~

The functional ports are registered inside the engine, ``rst_n`` included.
The clock and scan ports are not, so that ``scan_en`` reaches every flop and
clock gate through buffers only. Lane ``L`` of a lane bus uses the ``L``-th
slice (for ``load_element``, bits ``5 L + 4`` to ``5 L``).

.. table:: cnr_engine ports

   ======================  =====  =====  ===============================================================
   Port                    Dir    Width  Description
   ======================  =====  =====  ===============================================================
   ``clk``                 in     1      Clock
   ``rst_n``               in     1      Synchronous reset, active low, registered once inside
   ``scan_en``             in     1      Scan shift enable
   ``scan_in``             in     4      Scan chain inputs
   ``scan_out``            out    4      Scan chain outputs
   ``job_start``           in     1      Starts a job, in a cycle with ``job_ready`` high
   ``job_pass``            in     2      Pass of the job, 0 to 2 for passes 1 to 3
   ``job_index``           in     5      Sub-transform index ``j``
   ``job_rotate``          in     1      Pass 2 only: 1 applies the table phases, 0 rotates by 0
   ``job_ready``           out    1      The engine takes a job in this cycle
   ``job_done``            out    1      One cycle, with the last store of a job
   ``load_valid``          out    2      Load request, one bit a lane
   ``load_element``        out    10     Element index ``e`` of the request
   ``load_entry``          out    12     Register-file entry that the data goes to
   ``load_return_valid``   in     2      Load return
   ``load_return_entry``   in     12     Entry of the returned data
   ``load_return_data``    in     64     Returned element
   ``store_valid``         out    2      Store, one bit a lane
   ``store_element``       out    10     Element index of the store
   ``store_data``          out    64     Stored element
   ``phase_request``       out    1      One cycle: asks for the eight phase words of a row
   ``phase_row``           out    5      Row ``k1`` of the request
   ``phase_return_valid``  in     1      One phase word
   ``phase_return_data``   in     64     The word, in order ``w = 0 .. 7``
   ======================  =====  =====  ===============================================================

Jobs
   A job is one 32-point sub-transform of one pass. The engine takes jobs in
   order and finishes them in order. It loads a job's 32 elements into a free
   set, runs its stages, and stores its 32 results. ``job_done`` is high in
   the cycle of the job's last store.

Load latency
   The top answers every load request presented in cycle ``t`` on the return
   ports in cycle ``t + 5``, with the entry that the request named. The engine
   issues its loads ahead of need by this latency, so that a new element
   arrives in the cycle its entry is freed by a store, and the loads of the
   next job overlap the stores of the last.

Lane rule
   In a cycle in which both lanes of a load or a store are valid, their
   element indices differ in parity (one is even, the other odd). The order
   of loads and stores within a job is otherwise the engine's, and is the
   same for every job and both engines.

Phase requests
   In pass 2 the engine requests its row's phases with the job's first load
   request. The top returns the eight words in order, one a cycle at most, and
   all eight within 40 cycles of the request. The engine reads the first
   phase 47 cycles after the request, and asserts that every phase is there
   when it is read.

Lockstep
   Both engines get their jobs in the same cycle and run identical programs,
   so they stay in step: in every cycle they issue the same element indices
   on the same lanes. The scheduler pairs the sub-transforms so that engine 0
   takes ``j`` and engine 1 takes ``j + 2``, for
   ``j = 4 (s >> 1) + (s & 1)``, ``s = 0 .. 15``. With the bank skew and the
   lane rule, the four lanes of both engines then use four different banks
   in every cycle, in every pass.

Engine organization
~~~~~~~~~~~~~~~~~~~

The register file stands as four banks of sixteen entries. Position ``p``
of a set lies in bank ``(p[4:3] + p[2:1] + 2 p[0]) mod 4``, so the four
elements of every butterfly, and the two lanes of every load or store cycle,
fall in different banks. A read is then a 16:1 multiplexer in the bank and a
4:1 lane select into the butterfly's input register.

The butterfly reads in cycle ``R``, forms the pair sums in ``R + 1``, the
four-term sums with their rounding and saturation in ``R + 2``, multiplies in
``R + 3`` and ``R + 4``, and writes back at the end of ``R + 5``. An entry read
in cycle ``R`` can be read again in ``R + 6``, inside the 8-cycle loop.

The two sets run half a job apart in a 48-cycle frame, so that the butterfly
issues in every cycle of steady state. The forward radix-2 stage of pass 2
writes its results out of place, in output order, so that the inverse
transform starts from natural order.

In load cycle ``4 j + l`` (``j = 0 .. 3``, ``l = 0 .. 3``), lane 0 loads element
``8 l + 2 j`` and lane 1 element ``8 (l xor 1) + 2 j + 1``. Stores use the
same cycle pattern with output indices ``4 j + l`` and ``16 + 4 j + (l xor 1)``.

.. table:: Engine timing

   =====================================  ======  ======  ======
   Cycles                                 Pass 1  Pass 2  Pass 3
   =====================================  ======  ======  ======
   Steady state, a job pair               48      96      48
   First job_start to last job_done       434     818     434
   =====================================  ======  ======  ======

A block therefore takes ``1634 + 2 d`` cycles, where ``d`` is the
scheduler's delay from a pass's last ``job_done`` to the next pass's first
``job_start``. The scheduler has ``d = 1``, which gives 1636 cycles a block.

Schedule
--------

Each engine runs 16 sub-transforms in each pass: 3 stages of 8 butterfly
cycles in passes 1 and 3, and 6 in pass 2. That is 1536 butterfly cycles a
block. The rest of the block interval covers set swaps, two pass barriers and
the pipeline's fill.

Pass barriers
   The scheduler starts pass 2 of a block only after every store of its pass
   1 has been issued, and pass 3 only after every store of its pass 2. Pass 1
   of block ``b + 1`` follows pass 3 of block ``b`` with no barrier, since the
   two use different memories.

Start of a block
   Pass 1 of block ``b`` starts when all its samples are in the ring and the
   output unit has read every kept sample of block ``b - 2``, which used the
   same transpose half.

Throughput
   The block sustains 2/5 of a sample a cycle: 1920 cycles for 768 samples,
   or 52 MS/s at 130 MHz. The schedule is designed for 1824 cycles or fewer,
   5% under that interval, so that a backlog left by an output stall or a
   configuration hold drains. The workload run of the testbench measures it
   and prints ``FIGURE block_cycles``.

Input ring occupancy
   Sample ``s`` may be written only once every block that reads slot
   ``s mod 2048`` has finished its pass-1 loads. The input port holds
   ``s_axis_tready`` low until then.

Sizes and margins
-----------------

The main sizes follow from the measured cell areas and from the kit's macro
views and Liberty. The outline was fixed at RTL freeze (see RTL freeze
below) from the placed areas of the trial placement, run T2 in the runs
table. The SRAM figures are the kit's.

Outline
~~~~~~~

Utilization is counted as the placed standard-cell area of both levels
(logic, scan flops, ties and repair buffers, without filler), with each
engine instance counted, plus the SRAM area, over the core area outside the
keep-out::

   U = (A_top + ENGINES * A_engine + A_sram) / A_core

.. table:: Areas

   ================  ==============  ==============================================
   Item              Area (um2)      Source
   ================  ==============  ==============================================
   Eight banks       1,205,234       8 x 685.49 x 219.77 um, from the kit's LEF
   Phase table       93,148          784.48 x 118.78 um, from the kit's LEF
   Engine cells      780,430 each    placed engine, run T2
   Top cells         321,000         placed top, run T2
   Total             3,180,242
   ================  ==============  ==============================================

At 62% the core outside the keep-out must be 3,180,242 / 0.62 =
5,129,423 um2. A die of width W and height W / 1.4 with a keep-out of side
W / 5 has about W^2 (1/1.4 - 1/25) of it, less the core margins. The layout
insets the core by 8.16 um on the west and east edges, 7.56 um on the south
edge and 3.78 um on the north edge, solves for W with the margins, and
rounds the core to whole sites and rows.

.. table:: Outline at RTL freeze

   ==============================  ==================
   Item                            Value
   ==============================  ==================
   Die                             2,773.44 x 1,980.72 um
   Die area                        5,493,408 um2
   Keep-out (northeast corner)     554.69 x 554.69 um
   Core outside the keep-out       5,128,730 um2
   Utilization                     62.01%
   ==============================  ==================

The synthesized areas alone (212,270 um2 at the top and 685,566 um2 an
engine, run T1) would give a die 2,641 um wide, too narrow for the band
below, which needs 2,758 um. The utilization is held on the placed design,
so the placed areas size the outline.

Bank band
~~~~~~~~~

A bank turned a quarter turn is 219.77 um wide and 685.49 um tall, with its
signal pins on one long edge, so the banks stand in pairs facing a shared
channel. Eight banks and four channels of 100 um take
8 x 219.77 + 4 x 100 = 2,158 um. West of the keep-out the core is about
2,210 um wide. The floorplan keeps 10 um behind each of the first three
pairs and 10 um from the keep-out and gives the rest to the channels, which
come to 102.72 um.

The minimum of 100 um is set by routing. About 180 signals leave a channel
through its south end on Metal2 and Metal4, and 100 um holds 208 tracks on
each of them at the 0.48 um pitch, so the signals take less than half.

Engine outline
~~~~~~~~~~~~~~

An engine is hardened at about 70% of its own core. Its synthesized cells
with the scan flops swapped in take about 740,000 um2 (run T1), which at 70%
needs a core of 1,057,342 um2. The core is 1,080.00 um wide (2,250 sites) and
979.02 um tall (259 rows), and the die 1,100.16 x 1,001.70 um. After repair
and the clock tree the engine's core is 75.5% full (run T4).

Below the band, the engines stand 30 um above the core's south edge with
about 250 um between them and the band for the bank switch. Across, the two
engines, the turned table (118.78 um) and its gaps leave a west strip of
about 181 um for the input port and dechirp and an east strip of about
117 um for the output unit, which also has the room east of the band below
the keep-out.

SRAM read
~~~~~~~~~

The bank's slow Liberty (1.08 V, 125 C) gives a clock-to-output of 6.57 ns
to 6.63 ns for clock slews of 0.06 ns to 0.19 ns and loads up to 10 fF. At
the largest slew and load in the Liberty (0.6 ns, 64 fF) it reaches
6.86 ns, so the read-data register must stand beside the pin. The budget
uses 6.62 ns.

.. table:: Bank read to the register beside the pin, slow corner

   ==============================================  ========
   Item                                            ns
   ==============================================  ========
   Period                                          7.69
   Macro clock ahead of the register               +1.50
   Setup uncertainty                               -0.23
   Clock-to-output with 5% late derate             -6.95
   Register setup (sg13g2_sdfrbpq_1)               -0.35
   Left for the clock derate and the wire          1.66
   ==============================================  ========

Without the early clock only 0.16 ns would be left. The derate on the two
clock branches below the point where they part costs about 0.2 ns if they
part near the root, so about 1.4 ns remains for the wire from the pin to its
register. That derate is an estimate until the tree is built.

The macro's inputs are launched 1.5 ns after its own clock edge. After the
uncertainty, the launching register's clock-to-output (about 0.45 ns) and
the setup of A_MEN and A_WEN (up to 0.45 ns at slews of 0.1 ns to 0.2 ns),
about 5.0 ns remains for the address and write logic. The address and data
pins have a negative setup.

The same advance covers the macro's input hold, which the slow Liberty gives
as 0.85 ns on the address and up to 1.0 ns on the data and mask pins at
those slews. At the fast corner the hold falls to about 0.4 ns (0.64 ns at
the largest slews). The advance is buffer delay, and a buffer of the kit
takes about 0.45 of its slow-corner delay at the fast corner, so the advance
shrinks to about 0.7 ns and still covers the hold there. The fast-corner
advance is an estimate until the tree is built.

The phase table's clock-to-output is about 5.2 ns at the same slews, so its
read register, also at the macro, has about 3 ns in hand.

Read register distance
~~~~~~~~~~~~~~~~~~~~~~

The SRAM drives its read register alone, over the wire from its pin. Routed
wires of the top extract to 0.16 fF/um and 0.93 ohm/um, and sign-off adds
12% of capacitance at the slow corner, which gives 0.18 fF/um. Each micron
of that wire costs the read the following.

.. table:: Cost of the read wire, slow corner

   ========================================================================  =========
   Item                                                                      ps per um
   ========================================================================  =========
   SRAM clock-to-output, 2.04 ps/fF in the Liberty, with the 5% derate       0.39
   Register setup through the output transition (2.8 ps/fF, 0.34 ns per ns)  0.17
   Wire resistance at 300 um (0.5 x 0.93 ohm/um x 0.18 fF/um x 300 um)       0.03
   Total                                                                     0.59
   ========================================================================  =========

Of the 1.66 ns in the table above, the derates on the two clock branches
take 0.15 ns (5% of the SRAM branch's 0.8 ns and of the register branch's
2.1 ns, run T15) and the tolerance of the advance 0.06 ns. The read also
keeps the 0.4 ns that the repair of the routed layout holds above zero,
which leaves 1.05 ns, or about 1,780 um of wire.

The Liberty sets the shorter limit. It characterizes the output up to
64 fF, which is also the pin's maximum capacitance, and with the register's
2.6 fF that is 341 um of wire. Repair buffers a longer wire, and a buffer
costs about 0.4 ns (in run T15 a ``sg13g2_buf_1`` on a read took 0.42 ns
and raised the register's setup from 0.32 ns to 0.46 ns).

A read register must therefore stand within 300 um of its SRAM pin,
measured from pin to pin as the Manhattan distance, which leaves 12% for
the route's detours. From release 1.5 the layout and the floorplan check
hold every SRAM data output to the 45 um that the 150 MHz read allows
instead (see 150 MHz grade).

Placement puts each register that an SRAM output drives, found through any
buffer, on the free site nearest that pin and holds it there (FIRM). It
removes those buffers first. The registers then stand 20 um to 27 um from
their pins, which is the 10 um halo, half a register and at most a few rows.
The place must not be left to legalization. It has to move a register that
stands off the site grid, and it keeps such cells out of the channel's soft
blockage, so in run T15 195 of the 256 bank registers stood below the band,
up to 644 um from their pins.

Register-file read
~~~~~~~~~~~~~~~~~~

Of the 7.69 ns period, the setup uncertainty and the 5% late derate leave
7.1 ns. The launching register's clock-to-output (about 0.45 ns) and the
butterfly input register's setup (about 0.35 ns) leave 6.3 ns for the read
logic and its wire. The read is given 3.5 ns of this. A 64-to-1 selection is
three levels of ``sg13g2_mux4_1`` at about 0.45 ns each, and each read
address bit drives the 512 selects of the first level through a buffer tree
of about 1 ns. The rest of the 3.5 ns covers the wire to the butterfly's
input registers, and the 2.8 ns beyond it is margin against the register
file's placement. These figures are estimates until the engine is placed.

Engine port budgets
~~~~~~~~~~~~~~~~~~~

Every functional port of the engine is registered inside it. The top's side
of each crossing gets 45% of the period, 0.45 x 7.69 = 3.46 ns (18.0 ns in
shift), and the engine keeps 4.23 ns for its register and the wire to its
pin. On the top's side the launching register and the derate take about
0.6 ns, so about 2.8 ns remains for the route, which is short when the
top's lane registers stand in the switch strip above the engine.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% per rail, and the drops of the two levels add at an
engine's Metal5 straps. The top is given 2.0% (24 mV of 1.2 V), from the
TopMetal1 pins on the north edge to its own cells and to the engines'
straps, and an engine 1.0% (12 mV), from its straps to its cells. The top
gets the larger share because its grid carries the current of the whole
block over the 1.98 mm from the north edge to the south edge, while an
engine is fed over its whole area from TopMetal1 above. The drops themselves
are known only from the analysis of the routed levels.

Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare cells, so that a later change of a few
gates can be made in metal alone. Release 1.1 had to place new cells because
neither level had any. Its change needed an AOI, an inverter and an OR-type
gate beside one register, and a cluster holds those and the other gates that
a small change of logic, a repair or a new register most often needs.

.. table:: Cells of one spare cluster

   ====================  =====  ==========  ==============================================
   Cell                  Count  Area (um2)  Use
   ====================  =====  ==========  ==============================================
   ``sg13g2_inv_1``      2      10.89       Inversion, the release 1.1 shape
   ``sg13g2_buf_2``      2      18.14       Buffering a moved or longer net
   ``sg13g2_nand2_1``    1      7.26        Two-input logic
   ``sg13g2_nor2_1``     1      7.26        Two-input logic
   ``sg13g2_or2_1``      1      9.07        OR-type term, the release 1.1 shape
   ``sg13g2_a21oi_1``    1      9.07        AND-OR terms
   ``sg13g2_a22oi_1``    1      10.89       AND-OR terms, the release 1.1 shape
   ``sg13g2_o21ai_1``    1      9.07        OR-AND terms
   ``sg13g2_mux2_1``     1      18.14       Selection, an enable or hold term
   ``sg13g2_xor2_1``     1      14.52       Comparison and parity
   ``sg13g2_sdfrbpq_1``  2      127.01      New registers, scan flops as every other
   Tie cells             16     116.16      One for each spare, one more for each flop
   Cluster               30     357.48
   ====================  =====  ==========  ==============================================

Every spare's inputs are tied low by its own ``sg13g2_tielo``, so that a
change frees exactly the tie of the spare it takes. The outputs of the
logic spares are left open, and those spares and their ties are kept from
repair and resizing (dont_touch). A spare flop takes its D from its tie
cell, its ``RESET_B`` from its own ``sg13g2_tiehi``, and its clock from
``clk`` through the clock tree like any other register. The spare flops are
stitched into the scan chains with the other flops, so that a flop that a
change takes is already clocked, balanced and scan-tested, and the chains
need no change. A flop outside the chains would leave a register that the
scan test cannot reach.

A spare gate joins a path through a detour to its cluster and back. At the
slow corner the detour of length d costs about

   t(d) = (R_spare + R_driver) x c x d + r x c x d^2

with the wire at 0.16 fF/um and 0.93 ohm/um (the routed levels' figures),
the slowest spare ``sg13g2_a22oi_1`` at 9.2 kOhm and a driver as weak as
``sg13g2_inv_1`` at 4.5 kOhm (both from the slopes of the slow Liberty).
Half of each level's worst setup slack at release 1.1 (run T12) is given to
the detour, and the other half to the change's own gates. At 150 MHz the
clusters do not meet this budget (see 150 MHz grade).

.. table:: Largest distance from a register to its nearest cluster

   =========  ===========  ========  ==========  ======================================
   Level      Worst setup  Budget    Distance    Clusters
   =========  ===========  ========  ==========  ======================================
   Engine     +0.764 ns    0.38 ns   170 um      48, at the centres of an 8 x 6 grid
   Top        +1.160 ns    0.58 ns   260 um      38, on a 12 x 8 grid (229.8 x 246.2 um)
   =========  ===========  ========  ==========  ======================================

The engine's grid cells are 135 x 163.2 um, so no point of its core is more
than 149 um from a cluster's centre. The top's clusters stand in the grid
cells that hold the top's own registers, at the cell's centre, or at the
free place nearest to the centre of those registers where the cell's centre
falls on a macro, an engine, the keep-out or a halo. A cluster may stand in
a bank channel, as the banks' read registers do. The top's count follows
from its placement, and the layout stops if it differs from the count
above. It is 38 in releases 1.2 and 1.3. A layout of release 1.3 whose
engines stood 3.36 um west of release 1.2's had 39. Distances are Manhattan, between placed origins, with a cluster at
the mean of its spares' origins. The clusters take 17,159 um2 of cell area
in an engine (2.1% of its cells) and 13,584 um2 at the top.

Beside each cluster the layout keeps 40 free sites (19.2 um of row) inside
the cluster's bounding box grown by 10 um. They hold the buffers of a change,
such as four ``sg13g2_buf_4`` or two ``sg13g2_dlygate4sd3_1`` and a
``sg13g2_buf_4``, without moving any other cell. Decap never takes them, and
filler there is removed by the change. Placement holds them with a hard
blockage of 16 sites by the cluster's three rows beside each cluster, east
of it or west where the east is taken, because repair and the clock tree's
legalization fill every gap of the engine's dense core. The router's stage
removes the blockage just before decap goes in.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change in metal alone runs as the ECO stage on the routed database
(``flow/common/functional_eco.tcl`` with ``ECO_CHANGE``), as release 1.4
did on release 1.3's top (commit 32e5dd8 holds its files). The change is a
short Tcl file in ``eco/`` beside the RTL patch, which make takes from
``ECO_CHANGE`` and ``ECO_PATCH``. It names each cell of the new logic, the
spare master that the cell takes and the signal on each input, and the
start pins that move to a new signal.

.. table:: Signals of a change

   =====================  ================================================================
   Signal                 Net
   =====================  ================================================================
   name of a change cell  That cell's output. A spare flop keeps its output net, which its scan chain reads.
   ``{register NAME}``    The output of the register that synthesis named after the RTL register ``NAME``
   ``{copy NAME}``        That output or a copy of it behind buffers, whichever is driven nearest the cluster
   =====================  ================================================================

A move names a source and a set of start pins (``engines*/job_rotate``,
say). The loads of the source that lie on a combinational path to those
pins move to the change's signal, and no other load does.

The change may split its cells into groups, and each group comes from one
cluster, the one with free spares of every master that the group needs
whose centre lies nearest the bounding box of the registers and moved pins
that the group joins. That distance is the detour of the group's paths, and
it is held to the budget of the table above (260 um at the top, 170 um in
an engine). A change without groups is one group. Release 1.4 puts the
next state of its register beside the table's write registers and the gate
beside the AND that it feeds, because one cluster between them would send
the enable's path 1.4 mm out and back. A spare is free while all
its data inputs hang on its own tie and a gate's output is open. Taking it
moves every data input to the change's nets, so its tie then drives
nothing and stays in place. A spare flop keeps its clock, its tie-high
reset, its scan input and enable and its place in the chain. Inputs of the
change come from the named registers' own nets. The stage then takes the
wires off every net whose pins changed, routes those nets globally and in
detail, and cures antennas with metal alone.

The stage stops before any edit when no cluster has the spares within the
budget or when a source or start pin matches nothing. It stops after
routing when the router leaves a violation or an antenna, because a cure
would need a cell, and when any cell was added, removed, moved or resized.
A change that needs more buffering than the spares give, or a net that the
router cannot close without moving a cell, is then made with new cells in
the 40 free sites beside the cluster, and is no longer metal-only.

Decap
~~~~~

Each level carries decap beside its switching current. The slow corner is
characterized at 1.08 V, 10% below the nominal 1.2 V, and the static drop may
take 3% of that (see Static IR drop). The remaining 7%, 84 mV, is the local
droop allowed at a clock edge, so that every cell still sees the slow
corner's supply or more.

At every clock edge the clock network, meaning the tree's buffers and the
clock gates with the registers' clock pins that they load, switches within
the tree's arrival window of a few hundred picoseconds. That charge is drawn
faster than the supply path outside the block can follow, so the decap
beside it must hold it. The data logic switches after the edge, spread over
the cycle as the data settles, and draws its charge through the grid, whose
drop the static analysis checks. A region's need is therefore

   C = Q / dV,  Q = P_clock / (V x f)

with P_clock the power of the region's clock network on the workload
(internal and switching, from the sign-off command's power report at the
typical corner, runs T18 and T19 in release 1.3), V = 1.2 V, f = 130 MHz and dV = 84 mV. The droop
counts at the slow corner, where the same switched capacitance moves 1.08 /
1.2 of that charge, so the need is taken at 0.9 Q and the decap at its
slow-corner capacitance.

Regions are built from tiles of 80 sites by 10 rows (38.4 x 37.8 um),
counted from the core's southwest corner, and a cell belongs to the tile
that holds its origin. A tile belongs to the unit that owns most of the
registers in it. The register file and the butterfly of an engine are the
tiles of ``u_regfile`` and of ``u_butterfly``. The clock-gate region of each
level is every tile that holds a clock gate, and the top's logic region is
every tile that holds one of the top's own registers. A region's decap is
every decap cell in its tiles or in the eight tiles around each of them. One
tile is less than the grid's stripe pitch of 50.4 um, so decap and load then
share the rails between two stripes. Regions can overlap, and a decap cell
counts for each region that reaches it.

.. table:: Decap need of each region, release 1.3 (engine run T18, top run T19)

   ======  ===========  =====  ============  ==================  =========  ================
   Level   Region       Tiles  P_clock (mW)  0.9 Q at slow (pC)  Need (pF)  Release 1.2 (pF)
   ======  ===========  =====  ============  ==================  =========  ================
   Engine  regfile      265    2.04          11.77               140.1      117.0
   Engine  butterfly    168    1.79          10.34               123.1      139.3
   Engine  clock_gates  71     1.90          10.94               130.3      92.7
   Top     logic        516    2.62          15.14               180.3      301.9
   Top     clock_gates  58     0.96          5.55                66.1       85.6
   ======  ===========  =====  ============  ==================  =========  ================

The engine's register-file and clock-gate regions need more than in release
1.2, because release 1.3's 31 new gates and their branches stand there, and
the butterfly and the top need less, because fewer registers are clocked in
every cycle. Release 1.5 sets every region's need again from the power of
its own layout (run T32), and the layout's settings hold those needs, which
150 MHz grade gives beside the decap placed.

The floorplan check prints these figures from a sign-off power report and
the layout that it belongs to, with ``--plan``. For a power report of the
150 MHz grade it takes ``--grade 150`` (see 150 MHz grade).

The kit's decap cells were simulated at each corner, and the smallest
value, the slow corner's, is the one counted.

.. table:: Decap cell capacitance, AC analysis at 100 MHz

   ==================  ==========  ==========  ==========
   Cell                Slow (fF)   Typ. (fF)   Fast (fF)
   ==================  ==========  ==========  ==========
   ``sg13g2_decap_8``  33.77       35.47       36.87
   ``sg13g2_decap_4``  17.07       17.92       18.62
   ==================  ==========  ==========  ==========

The flow places the decap before detailed routing, because decap placed in
the fill after routing breaks the kit's rule M1.b, and fills the rest of
each row with filler cells.

The registers' own clock-edge charge is not counted. It is about four times
the clock network's in an engine (20.8 mW of internal power against 5.7 mW,
run T12), which would need several times the free area of the engine's
core. It is left to the grid and to the chip's own decoupling, as listed in
Baryte-CNR integration notes, Supply.

150 MHz grade
~~~~~~~~~~~~~

Release 1.5 adds a 150 MHz grade. The block keeps one layout, which is
built at 6.666 ns and signed off at both 7.69 ns and 6.666 ns. The
constraints take the grade from ``CNR_GRADE``. The sign-off configurations
``cnr_engine`` and ``cnr_top`` time the 130 MHz grade, and
``cnr_engine_150`` and ``cnr_top_150`` the 150 MHz grade. The sections above
derive the budgets at 7.69 ns. Here they are derived again at 6.666 ns.
Every measured figure comes from run T35, from its sign-off run under the
configuration named beside the figure, or from the floorplan or clock-tree
check on its routed layouts. Timing figures are setup slacks in mode
``func`` at the slow corner.

SRAM read at 150 MHz
^^^^^^^^^^^^^^^^^^^^

The items are those of SRAM read, with the macro clock at the 1.50 ns
advance of the design.

.. table:: Bank read to the register beside the pin at 6.666 ns, slow corner

   ==============================================  ========
   Item                                            ns
   ==============================================  ========
   Period                                          6.666
   Macro clock ahead of the register               +1.50
   Setup uncertainty                               -0.23
   Clock-to-output with 5% late derate             -6.95
   Register setup (sg13g2_sdfrbpq_1)               -0.35
   Left for the clock derate and the wire          0.64
   ==============================================  ========

The derates on the two clock branches take 0.15 ns of the 0.64 ns (5% of
the SRAM branch's 0.73 ns and of the register branch's 2.19 ns) and the
tolerance of the advance 0.06 ns, as in Read register distance. With the
0.4 ns that repair holds above zero, about 0.025 ns is left for the wire. At that
length the wire's resistance adds almost nothing, so each micron costs
0.56 ps, and the read register may stand 45 um from its pin.

This is the limit of the layout at both grades, in place of the 300 um of
Read register distance. The top's settings hold it
(``read_register_max_distance``), placement puts every read register on a
free site within it, and the floorplan check fails a layout in which any
SRAM data output stands farther from its register, pin to pin as the
Manhattan distance. In the routed top of run T35 every read register stands
within 27.0 um of its pin, which costs at most 0.02 ns.

The layout gives a little less advance than the design. The clock-tree
check on the routed top of run T35 measures the SRAM clock pins 1.462 ns
ahead of the top's registers at the slow corner and 0.607 ns at the fast
corner, and the tree does not change with the grade. The 0.04 ns by which
the slow corner falls short of 1.50 ns lies within the tolerance, so the
45 um stands. The worst bank read has 0.461 ns of slack at 6.666 ns
(``cnr_top_150``) and 1.485 ns at 7.69 ns (``cnr_top``), so it keeps the
0.4 ns of repair at both grades, and the phase table's read keeps 2.032 ns
at 6.666 ns. At the fast corner the advance is 0.09 ns under the 0.7 ns
estimated in SRAM read and still covers the macro's input hold of about
0.4 ns. The worst hold at an SRAM input keeps 0.255 ns at both grades.

Register-file read at 150 MHz
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Of the 6.666 ns period, the setup uncertainty and the 5% late derate leave
6.1 ns. The launching register's clock-to-output and the butterfly input
register's setup leave 5.3 ns for the read logic and its wire. The read
keeps the 3.5 ns of Register-file read, and the margin beyond it falls from
2.8 ns to 1.8 ns.

The routed engine shows that the 3.5 ns estimate was short. The worst read,
from ``u_address.read_address`` to ``u_butterfly.operand_data``, has
1.375 ns of slack at 7.69 ns (``cnr_engine``) and 0.351 ns at 6.666 ns
(``cnr_engine_150``). By the count above the read and its wire take about
4.9 ns at both grades. The read still reaches the butterfly in one cycle at
150 MHz, with 0.35 ns to spare.

Engine port budgets at 150 MHz
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The top's side of each crossing gets 0.45 x 6.666 = 3.00 ns, and the engine
keeps 3.67 ns for its register and the wire to its pin. Shift keeps its
40 ns period and its 18.0 ns. On the top's side the launching register and
the derate take about 0.6 ns, so about 2.4 ns remains for the route.

.. table:: Worst crossing paths, run T35

   ==========================================  ==============  ==============
   Path                                        130 MHz (ns)    150 MHz (ns)
   ==========================================  ==============  ==============
   Engine input port to its register           2.479           1.916
   Engine register to its output port          2.672           2.108
   Top register to an engine pin               2.854           1.830
   Engine pin to a top register                2.383           1.359
   ==========================================  ==============  ==============

The engine's figures are those of ``cnr_engine`` and ``cnr_engine_150``,
without the scan ports, and the top's those of ``cnr_top`` and
``cnr_top_150``, timed through the engine's views of each grade. Every
crossing keeps at least 1.36 ns at 150 MHz.

Decap at 150 MHz
^^^^^^^^^^^^^^^^

The charge of a clock edge does not depend on the period. The clock
network's power rises with the frequency, so Q = P_clock / (V x f) and the
need of Decap keep their values. Release 1.5 sets each region's need from
the clock power of its first sign-off layout (run T32), and the layout's
settings (``decap_need``) hold those needs. Insertion aims 10% above them.
The table gives each region's clock power in the power reports of both
grades of run T35, the need that follows from it, the need in the
settings, and the decap that the layout holds in the region's reach at the
slow-corner capacitance. The floorplan check prints these figures with
``--plan`` and ``--grade 150``.

.. table:: Decap need of each region at both grades, run T35

   ======  ===========  ============  ============  ==================  =========  ============  ==========  =====
   Level   Region       P_clock at    P_clock at    0.9 Q at slow (pC)  Need (pF)  Settings      Decap (pF)  Meets
                        130 MHz (mW)  150 MHz (mW)                                 (T32, pF)
   ======  ===========  ============  ============  ==================  =========  ============  ==========  =====
   Engine  regfile      1.68          1.93          9.67                115.1      115.1         126.6       yes
   Engine  butterfly    2.07          2.39          11.95               142.3      142.3         168.5       yes
   Engine  clock_gates  1.85          2.14          10.68               127.2      127.2         151.2       yes
   Top     logic        3.00          3.46          17.32               206.2      255.2         280.7       yes
   Top     clock_gates  0.85          0.99          4.93                58.7       70.1          140.0       yes
   ======  ===========  ============  ============  ==================  =========  ============  ==========  =====

The engine's figures are those of ``cnr_engine`` and ``cnr_engine_150``, the
top's those of ``cnr_top`` and ``cnr_top_150``. Both grades give the same
charge and the same need to within 0.1 pF, and every region holds more
decap than both its own need and the need in the settings, which is what
the last column gives.

The engine's layout draws the clock power that T32's did, so its needs
equal the settings. The top's clock network draws less than in T32 (3.00 mW
in the logic region at 130 MHz against 3.72 mW), so its own needs fall
below the settings, and the decap placed for the settings covers both. The
clock-gate region holds twice the need in its settings because its tiles
lie among the logic region's and reach the same decap. In T32 the top's
logic region held only the 198.3 pF placed for the 180.3 pF of release 1.3,
against the 255.2 pF that its power gave. Note that the butterfly region
needs 142.3 pF, more than the 123.1 pF of release 1.3.

Spare detour at 150 MHz
^^^^^^^^^^^^^^^^^^^^^^^

As in Spare cells, half of each level's worst setup slack is given to the
detour, and t(d) turns that budget into a distance. The largest distance
from a register to its nearest cluster is that of the floorplan check on
the routed layouts of run T35.

.. table:: Detour budget at both grades, run T35

   ======  =====  ===========  ========  ========  ===============  =====
   Level   Grade  Worst setup  Budget    Distance  Largest in the   Meets
                                                   layout
   ======  =====  ===========  ========  ========  ===============  =====
   Engine  130    +1.264 ns    0.63 ns   283 um    148.3 um         yes
   Engine  150    +0.240 ns    0.12 ns   55 um     148.3 um         no
   Top     130    +1.485 ns    0.74 ns   331 um    224.1 um         yes
   Top     150    +0.461 ns    0.23 ns   105 um    224.1 um         no
   ======  =====  ===========  ========  ========  ===============  =====

At 150 MHz the clusters do not meet the detour budget at either level.
Meeting it would take clusters about 2.7 times as close in an engine and
2.1 times at the top, which is about seven and five times as many. A path
can still take a change in metal alone where its own slack covers the
change. The detour to the farthest cluster costs t(d_max), and the change's
own gates are given as much again, so such a path needs 2 x t(d_max) of
slack.

.. table:: Endpoints whose slack covers the full detour at 150 MHz, run T35

   ======  ========  =========  ============  ========================  ========================
   Level   d_max     t(d_max)   Slack needed  Functional endpoints      All endpoints
   ======  ========  =========  ============  ========================  ========================
   Engine  148.3 um  0.328 ns   0.657 ns      5,189 of 5,641 (92.0%)    10,689 of 11,141 (95.9%)
   Top     224.1 um  0.499 ns   0.997 ns      3,027 of 3,429 (88.3%)    5,559 of 5,961 (93.3%)
   ======  ========  =========  ============  ========================  ========================

Functional endpoints are those other than the scan data inputs of the
flops and the scan outputs, and the counts are of ``cnr_engine_150`` and
``cnr_top_150``. In an engine, the 452 endpoints that fall short are in the
butterfly (its multipliers, result, pass-through and operand registers),
the coefficient generators, the ``store_data`` port registers, the register
file (18 entry bits and 11 entry clock gates) and one read-address
register. At the top, the 402 that fall short are the 256 bank read
registers, 100 registers of the dechirp's multiplier, generator and phase,
and 46 in the output unit, the bank switch, the input ring and the input
port.

A metal-only change at 150 MHz can therefore take a path to any other
endpoint, whichever cluster it uses. A change on a path that ends at one of
the short endpoints needs a cluster nearer than the farthest, and the
distance limits of the ECO stage (170 um, 260 um) do not assure it. Its
timing decides, so such a change counts as metal-only at 150 MHz only once
``cnr_engine_150`` or ``cnr_top_150`` passes on the changed layout.

Clock tree at 150 MHz
^^^^^^^^^^^^^^^^^^^^^

Sign-off holds the clock slew at every register's clock pin to 150 ps at
the typical corner, and the registers on port paths to 0.3 ns of their mean
arrival in an engine and 0.5 ns at the top. The clock-tree check holds the
skew to 0.6 ns. None of these limits changes with the grade, and at
6.666 ns the 150 ps slew is 2.3% of the period. The tree is the same at
both grades, so the figures of the two grades' runs are equal.

.. table:: Clock tree at both grades, run T35

   ================================================  ==============  ==============
   Figure                                            Engine          Top
   ================================================  ==============  ==============
   Clock slew at the register pins, typical          83.7 ps         98.2 ps
   Mean arrival at the registers, slow               1.390 ns        2.254 ns
   Mean arrival at the registers, typical            0.877 ns        1.411 ns
   Mean arrival at the registers, fast               0.585 ns        0.942 ns
   Skew among the registers, sign-off                0.202 ns        0.128 ns
   Port registers about the mean, slow               0.080 ns        0.062 ns
   Skew by the clock-tree check, slow                0.188 ns        0.131 ns
   ================================================  ==============  ==============

The engine's column is that of ``cnr_engine`` and ``cnr_engine_150``, the
top's that of ``cnr_top`` and ``cnr_top_150``, except the last row, which is
the clock-tree check's on the same layouts. The engine's arrivals count
from its own ``clk`` pin, the top's from the block's.

Static IR drop at 150 MHz
^^^^^^^^^^^^^^^^^^^^^^^^^

The shares of Static IR drop stay 1.0% in an engine and 2.0% at the top.
The drop grows with the current, which rises with the frequency.

.. table:: Static drop at both grades, run T35

   ============  =======================  =======================  =====
   Level         130 MHz                  150 MHz                  Share
   ============  =======================  =======================  =====
   Engine        0.076% (0.92 mV)         0.088% (1.06 mV)         1.0%
   Top           0.402% (4.82 mV)         0.463% (5.56 mV)         2.0%
   Both, VSS     0.473% (5.67 mV)         0.545% (6.54 mV)         3.0%
   ============  =======================  =======================  =====

The level rows are the worst rail of each level (``cnr_engine``,
``cnr_engine_150``, ``cnr_top``, ``cnr_top_150``), VDD in the engine and
VSS at the top. The last row adds the two levels' VSS drops, the larger
sum of a rail. Both levels stay far inside their shares at 150 MHz.

Power
-----

The block's power on the testbench's workload run was 120.1 mW in release
1.2 (run T15). Each engine took 46.4 mW of it, the SRAMs 8.4 mW and the top's
own cells 18.8 mW. Release 1.3 takes out at least 10%, to 108.0 mW or less,
with the same function, schedule and abstract. The engine's share of that
goal is 40.4 mW, so that two engines, the SRAMs and the top's own cells of
release 1.2 add up to 108.0 mW.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``scripts/power_breakdown.py`` splits the sign-off command's power report
by unit and by register group (``make power-breakdown``). A cell without a
unit in its name belongs to the unit of the registers that its output
reaches. For each register group it gives the share of cycles in which the
group is clocked and the mean share of cycles in which one of its bits
changes, read from the workload's activity.

.. table:: Engine breakdown, run T15

   ==================  ============  ===========  ==========
   Unit                Registers     Logic        All
   ==================  ============  ===========  ==========
   Butterfly           10.31 mW      10.24 mW     20.60 mW
   Register file       6.36 mW       2.62 mW      9.16 mW
   Clock tree                                     6.36 mW
   Coefficients        3.63 mW       2.50 mW      6.20 mW
   Sequencer           0.97 mW       0.05 mW      1.02 mW
   Phase buffer        0.74 mW       0.04 mW      0.81 mW
   Other                                          2.27 mW
   ==================  ============  ===========  ==========

The butterfly issues in 79.2% of the workload's cycles, and its pipeline
registers are already gated by the valid bit of their stage. The power
that can be taken out lies elsewhere:

- The register-file entries are clocked in 6.2% of cycles each, but their
  data inputs follow their bank's write bus in 47% of cycles, because a
  gated register's master latch is open while its clock is held low. That
  is 2.47 uW a flop, 5.1 mW an engine, though only one entry of a bank is
  written in a cycle.
- The four complex multipliers take 7.7 mW of logic. A lane whose
  coefficient is exactly 1 (``bypass``) passes its sample through, yet its
  multiplier still switches on the new sample. Lane 0 has that coefficient
  in about 89% of the butterflies that issue, lanes 1 to 3 in about 39%.
- The cosine and sine generators follow the phase of every lane, also of
  lanes whose coefficient is 1, whose phase alternates with the others'.
- 514 registers (3.7 mW) are clocked in every cycle. Among them are the
  port registers of the load return (64 data bits, loaded in 4.9% of
  cycles per lane) and of the phase return (64 bits, 1.6%), the address
  registers, and the write-back address pipeline of the butterfly, which
  changes its bits in more than half the cycles whether or not a butterfly
  issues, so that the write buses move in idle cycles too.

At the top, 276 registers outside the spare clusters (1.5 mW) are clocked in
every cycle. Most are counters whose lowest bit changes in 40% of cycles, or
registers with a reset. The SRAMs are enabled only on an access: every
bank's ``MEN`` is high exactly while its ``WEN`` or ``REN`` is.

Measures
~~~~~~~~

.. table:: Power measures, measured on the register groups that each touches (run T23 against T15)

   ====  ======================================================  ==============  ==============
   No.   Measure                                                 Estimate        Measured
   ====  ======================================================  ==============  ==============
   P1    Hold the multiplier operands still in bypass lanes      2.4 mW/engine   4.26 mW/engine
   P2    Hold the generator phase still where the twiddle is 1   1.0 mW/engine   0.99 mW/engine
   P3    Load the engine's port registers only with their valid  0.8 mW/engine   0.64 mW/engine
   P4    Load the address and write-back pipeline only when a    0.9 mW/engine   0.26 mW/engine
         butterfly issues
   P5    Gate the sequencer's job registers                      0.2 mW/engine   0.30 mW/engine
   P6    Gate the top's phase requests and table address         0.2 mW          0.17 mW
   P7    Hold each group of four register-file entries' write    2.5 mW/engine   3.82 mW/engine
         bus at 0 unless the group is written
   ====  ======================================================  ==============  ==============

A measure's figure is the power of the registers that it touches and of
the logic that feeds them (``make power-measures``). Beside them the
engine's clock tree fell by 0.76 mW and the top's by 1.05 mW. In all, an
engine went from 46.42 to 35.45 mW and the block from 120.07 to 96.87 mW,
19.3% less, at 1,218.7 nJ a block.

P1
   The butterfly's result register splits per lane into the multiplier
   operand, loaded only when the lane's coefficient is not 1, and the
   pass-through value, loaded only when it is. The coefficient unit gives
   the flag a cycle ahead (``bypass_next``, its ``zero_late``), which is the
   flag of the same butterfly. In the multiplier, three product registers
   load only when the coefficient is not 1, and the real-by-cosine register
   carries the pass-through value in a bypass cycle, in place of release
   1.2's own pass-through register there. The register count of the engine
   is unchanged. The dechirp's multiplier never bypasses, and its instance
   leaves out the pass-through path (parameter ``BYPASS`` = 0).
P2
   The phase register of each lane loads only when the lane's twiddle is
   not 1. The generator then repeats its last cosine and sine, which the
   multiplier does not use in that cycle. The test is decoded from the
   command alone (index, step and output number), so that the gate's enable
   does not wait for the phase buffer's read. Lanes of the rotation rule
   load their phase with every command. The zero flags keep their own gate
   and load with every command.
P3
   The load return's entry and data registers of each lane load only with
   that lane's valid, the phase return's data only with its valid, and the
   job registers only with ``job_start``. These enables come from the
   engine's ports, which the top drives from its own registers.
P4
   The address unit's ``read_address``, ``input_select``, ``write_address``,
   ``write_select``, ``radix2``, ``inverse`` and ``halve`` load only with a
   command, and stage ``k`` of the butterfly's ``address_delay`` and
   ``select_delay`` only with ``valid_delay[k - 1]``. The valid bits keep
   their reset and load in every cycle. The register file's read ports and
   the write-back steering then stay still in cycles in which no butterfly
   issues.
P5
   The sequencer's job registers (``running`` and ``stage`` of each set,
   ``waiting``, ``queue_head``, ``queue_tail``, and ``slot_job`` with its set
   and stage) load through a gate whose enable is the condition under which
   they already load.
P6
   The phase table's request rows and the input port's table address load
   through gates in the same way. Registers with a reset, and counters whose
   lowest bit changes in most cycles, stay on the free-running clock.
P7
   Each bank's butterfly write bus is split into four group buses, one for
   each four entries, and a group's bus is held at 0 unless the butterfly
   writes one of its entries in that cycle. The load lanes keep their
   shared bus, which moves only when a load returns once P3 is in. Every
   entry keeps its own gate, and the read path is unchanged.

Considered and left out:

- Clock gates on the butterfly's pipeline, which issues in 79% of cycles:
  they are gated already.
- Removing resets from datapath registers: none has one. The reset reaches
  only valid bits, counters and state, as the interface description's reset
  rules require.
- SRAM enables: they are high only on an access already.
- The spare flops, clocked in every cycle (0.57 mW an engine, 0.44 mW at the
  top): they stay on the tree so that a metal change can use them.
- The top's counters and registers with a reset: a counter's gate would be
  open in most cycles, and a gated register with a reset would keep its old
  value through a reset in mid-traffic.

Clock gates
~~~~~~~~~~~

Every new gate is a ``cnr_clock_gate`` with its scan enable on ``scan_en``,
so that scan shift clocks every register. The enables come from registers
of the same clock, or from the engine's ports for P3, and their setup is
timed against the gate's own clock arrival. Registers behind a new gate have
no reset. Every new enable is low from reset until the first command or
request, and a register behind a new gate is read only in a cycle whose
valid bit or flag says that it was loaded, so its value before the first
load is never used. The clock-tree check reads the slew at the new gates'
pins like any other.

A mutant that holds a new enable at 1 loads the register in every cycle,
as release 1.2 did, and changes no output. No functional test can catch it,
and such mutants are listed as survivors where the sign-off command draws
them.

Clocks, resets and modes
------------------------

There is one clock, ``clk``, and both streams are synchronous to it. The
functional period depends on the speed grade, and scan shift runs at 25 MHz
in both. The constraints take the grade from ``CNR_GRADE`` (130 or 150),
and the layout is built at 150 MHz.

.. table:: Modes

   =========  ==========================  =============  =========================================================
   Mode       Period                      Case analysis  What it times
   =========  ==========================  =============  =========================================================
   ``func``   7.69 ns (130), 6.666 (150)  scan_en = 0    Every functional path and the stream ports
   ``shift``  40 ns                       none           Shift paths, capture at the shift period, the scan_en network
   =========  ==========================  =============  =========================================================

At 150 MHz the stream delays stay at 3.1 ns in and 3.85 ns out, because
they come from the neighbours' clock-to-output and wire, not from the
period. The engine's port budgets stay at 45% of the period, and reset and
scan at 40%. A block of 768 samples may take 1,920 cycles at either grade,
which is 12.8 us at 150 MHz.

Reset
   ``rst_n`` is synchronous and active low. It is registered at the top and
   distributed through a pipeline to every unit, each engine's ``rst_n``
   included. Every unit takes its reset from the same depth, so that the
   whole block enters and leaves reset in one cycle. The latency and the
   behaviour of the ports are given in the interface description.

Test
   Full scan with synchronous reset. There are four scan chains in each
   engine and four in the top's own logic, 12 in all. Every clock gate is a
   ``cnr_clock_gate`` (``sg13g2_slgcp_1``), with its scan enable on
   ``scan_en``.

Configuration
-------------

Configuration beats share the input stream with samples, marked by
``s_axis_tuser``. The packet format, the registers and the rules for holds,
truncated packets and resets are part of the interface description.

RTL freeze
----------

The RTL is frozen from the landing that carries run T5 in the runs table,
whose layout is built from it at both levels and whose engine passes
sign-off. The outline is fixed from then on as the Outline section gives
it. A later change to the RTL needs a reason from a report, a review or a
failing test, and is recorded in the runs table with that reason.

Releases
--------

.. table:: Releases

   =======  =====================================================  ====================================
   Release  Change                                                 How it was made
   =======  =====================================================  ====================================
   1.0      First release                                          Both levels from RTL to GDS
   1.1      ``ROTATOR_ENABLE`` resets to 0 (it reset to 1 in 1.0)  ECO on the routed top of release 1.0
   1.2      Spare cells and decap at both levels, engine views     Both levels from RTL to GDS
            from parasitics at each corner, function of 1.1
   1.3      Power measures P1 to P7, SRAM read registers held at   Both levels from RTL to GDS
            their pins, function and abstract of 1.2
   1.4      The rotator waits for a table load after every reset   Metal-only ECO on the spare cells
            (Baryte-CNR interface, Table state)                    of the routed top of release 1.3
   1.5      A 150 MHz grade beside 130 MHz on one layout,          Both levels from RTL to GDS at
            function of 1.4                                        150 MHz
   =======  =====================================================  ====================================

In release 1.0 a stream that started before the phase table was loaded was
rotated by the table's power-up contents, and the range FFT had no way to
tell. Release 1.1 rotates by 0 until the chip writes ``ROTATOR_ENABLE`` = 1,
which it does after loading the table. Nothing else in the function changes.

Release 1.1 was made as an ECO, and it showed that neither level could be
changed in metal alone, because neither had a spare cell. Release 1.2 lays
out both levels again from the RTL of release 1.1, which the sources now
hold, with the spare clusters and decap of Spare cells and Decap above. Its
function, outline, pins and constraints are those of release 1.1.

Release 1.3 changes the RTL after freeze for the power report of run T15,
which put half of each engine's power in its registers. It takes the
measures of Power above, and places each SRAM read-data register against
its pin (see SRAM read). Its function, schedule, pins, outline and
constraints are those of release 1.2, and its hand-off constraints count
the port budgets from a functional register.

Release 1.4 closes the hazard that releases 1.1 to 1.3 left open. A chip
that wrote ``ROTATOR_ENABLE`` = 1 before loading the table got blocks
rotated by the table's power-up contents, or after a reset by whatever an
earlier load had left. The block now keeps the *table loaded* state of
Baryte-CNR interface, Table state, and rotates by 0 until a load after the
reset has completed a word. It is the first change made in metal alone.
The register is a spare ``sg13g2_sdfrbpq_1``, and its next state and the
gated enable are four spare gates of two clusters (see Metal-only changes),
so every cell of release 1.3 keeps its master and place, and the layers
below Metal1 are those of release 1.3. The engine, the top's pins, outline,
LEF abstract and constraints are those of release 1.3. The sources kept the
RTL of release 1.3, and a patch gave release 1.4's RTL, model and cases in a
copy, as for release 1.1.

Release 1.5 takes release 1.4's RTL, model and cases into the sources and
lays out both levels again, at 150 MHz. No RTL changes: the RTL is proved
equal to release 1.4's at the ports. The same layout is signed off at
130 MHz and at 150 MHz, and the chip gets one GDS, LEF abstract, netlist
and parasitics for both grades, with the functional constraints of each.
The outline, pins, pin order and LEF abstract are those of release 1.4, so
that the chip takes either grade without a floorplan change. The new
layout has every spare cell free again, because release 1.4's register
and gates are now synthesized with the rest.
