Verification
============

The top-level testbench (``tb/campion_mwpm_tb.sv``, module ``campion_mwpm_tb``)
was written from the interface specification alone. It drives one instance of
``campion_mwpm`` named ``dut`` with its default parameters, through the ports
only. Every stimulus and every expected result comes from the generated test
cases in ``tests/cases``, which the reference model writes. The bench reads them
with ``$readmemh`` and writes no files.

Verilator builds the bench with ``--binary --timing``, and each run is one
invocation from the project root:

.. code-block:: sh

   verilator --binary --timing -j 4 -Wno-fatal --top-module campion_mwpm_tb \
       tb/*.sv rtl/*.sv sim/*.sv --Mdir build/bench -o tb
   build/bench/tb +test=workload +period_ns=1

A run passes when its last line is ``BENCH PASS``. Each failure prints a line
that starts with ``BENCH FAIL`` and gives the run, the cycle, the problem (set,
index and tag) and the expected and received values. The first 25 are printed,
and the run ends with ``BENCH FAIL`` and the error count.

Clocks and stimulus
-------------------

``clk`` has the period given by ``+period_ns`` (1 ns at sign-off). ``axi_clk``
toggles on every rising edge of ``clk``, so its rising edges fall on every other
rising edge of ``clk``. Inputs change on the falling edge of ``clk``, which is
never an edge of either clock. Outputs are sampled at the rising edge of their
own clock. Scan inputs are held at 0.

Every run starts the same way:

* Both resets are asserted a quarter cycle after time zero, held for eleven
  cycles and released on a falling edge. Outputs are judged only from the third
  edge in reset.
* The run's problem sets are read, and the weight-table words that they can
  read are written over AXI4-Lite (``TABLE_LO`` and then ``TABLE_HI`` of each
  word), followed by all 60 ``BOUNDARY`` entries.
* ``CONTROL.ENABLE`` is set.

A full table load takes 3,720 accesses, or 37,000 ``clk`` cycles. A full load
in each of the nine runs would add about 170,000 cycles, close to the bench's
whole length, so each run loads only the words that its problems can read. These are the words of every pair of used slots in every
well-formed problem that is not an overflow problem, a superset of what the
block reads after predecoding. The words that a run addresses directly are
added to its set. A word that is not loaded is never read by a correct design.

The problem driver offers the next problem from its list and holds
``prob_valid`` and ``prob_data`` until the transfer. A run can set the chance of
a gap on ``prob_*`` and of a low ready on ``corr_*`` and ``ovf_*``, or hold
either ready low. A 32-bit xorshift generator with a fixed seed draws these
choices, so every run repeats exactly.

The AXI4-Lite master issues one access at a time, except during the table load,
where each write is presented while the previous one waits for its B response.
A write presents its address and data in the same cycle. ``bready`` and
``rready`` are high unless a run holds them.

Scoreboard
----------

Each accepted problem is queued for the port on which it must leave. Bit 96 of
its expectation selects ``ovf_*``. Each port keeps its own queue in acceptance
order, so the order on each port is checked, while the order between the ports
is left free. Tags identify the problem in every report. A result whose tag is
not the head of its port's queue is reported with the problem that owns the tag
and the port it is owed on.

* A correction must equal bits 95:0 of its expectation exactly.
* An overflow word must equal the problem word as it was sent.
* ``corr_valid`` and ``ovf_valid`` must stay high with stable data until the
  transfer, unless ``rst_n`` falls.
* While ``rst_n`` is low, ``prob_ready``, ``corr_valid`` and ``ovf_valid`` must
  be low. While the bench knows ``CONTROL.ENABLE`` to be 0, ``prob_ready`` must
  be low.
* The bench counts problems, corrections, overflow words and malformed problems
  since the last core reset. At the end of every run it compares them with the
  ``PROBLEMS``, ``CORRECTIONS``, ``OVERFLOWS`` and ``MALFORMED`` registers and
  reads ``STATUS`` until ``IDLE`` is set, and then the queue occupancy must be 0.
* Every read of ``STATUS`` must show 0 in the bits that the interface
  specification leaves undefined (31:9 and 7). Reads of ``CONTROL``,
  ``BOUNDARY`` and ``TABLE_HI`` are compared on all 32 bits, so their
  undefined bits must read 0 as well.

Where a table write may or may not be seen by a problem, only the form of its
correction is checked:

* tag, patch and type are echoed, the reserved bits are 0, and the error bit
  matches the expectation;
* every slot at or above ``count`` is 31, and so is every slot of a malformed
  problem;
* every other slot holds 16 or a slot below ``count`` other than its own, and
  that slot points back.

AXI responses are checked on every access against the reset timing in the
interface specification, section Resets:

* a mapped address answers OKAY unless a core reset was asserted during the
  access or released less than ten ``clk`` cycles before it began;
* an access that begins at least three ``clk`` edges after ``rst_n`` falls and
  ends before it rises must be answered SLVERR;
* an address outside the map answers DECERR, or SLVERR near a core reset;
* no B or R response may appear without an access outstanding, and a raised
  ``bvalid`` or ``rvalid`` must hold with stable response and data;
* while ``axi_rst_n`` is low, ``awready``, ``wready``, ``arready``, ``bvalid``
  and ``rvalid`` must be low;
* an access with no response after 1,000 AXI cycles ends the run.

Latency and interval
--------------------

Latency is the number of ``clk`` edges from the edge that accepts a problem to
the first edge at which its result is valid. In the ``latency`` run every
problem meets an idle block. Before each one the bench waits for its result and
then reads ``STATUS`` until ``IDLE`` is set. A problem may take 50 cycles plus
one for each word above six on its busiest bank (bits 111:104 of its
expectation). ``FIGURE latency_cycles`` is the longest latency over problems
with at most six words on the busiest bank.

The run also checks the input port. A problem offered to the idle block must be
accepted on the next edge. In the burst, the second problem must be accepted on
the edge after the first, because the first is then still in the input register
and no queue read can meet a queue write in that cycle. These are the only
reasons for a low ``prob_ready`` in the interface specification, section Shared
resources and their order, apart from ``ENABLE``, a full queue and reset.

The latency set ends with eight problems of 15 and 16 defects, both types, that
the predecoder brings to ten nodes in three step 2 rounds with no step 1 pair.
Each has exactly six words on its busiest bank, so it reaches the 50-cycle sum
of the specification, section Units. The generator checks the pairs and the
load of each with the reference model before it writes them.

At commit 900ba1e, whose bench, cases and RTL are those of commit d7c152c, the
run measures 50 cycles for each of the eight and prints ``FIGURE
latency_cycles 50`` (``signoff run signoff/campion_mwpm.toml --only bench``,
output in ``build/signoff/verif_bench``). The other 60 problems reach at most
44 cycles, and the first problem of the burst 35.

``FIGURE problem_interval_cycles`` comes from the ``workload`` run. It is the
time from the first to the last result, divided by the number of problems less
one. The bench measures at the output because ``prob_valid`` stays high and the 64-entry
queue takes the first problems at up to one per cycle. The spacing of accepted
problems over the whole set (printed as the mean acceptance interval) therefore
reads low until the queue is full. The run fails above 12 cycles.

The ``workload`` run also prints the window in which power is judged, from
the acceptance of the first problem of the sustained set to its last
correction, in ns (``decode_start_ns``, ``decode_end_ns``), with the middle
of that window (``decode_half_ns``) and its length in cycles
(``decode_cycles``, 3,641 for the 400 problems of the set). The table load
lies before the window, so the power check sees the block while it decodes.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Run
     - Problems
     - Checks
   * - ``workload``
     - sustained
     - All results exact with ``prob_valid`` and both readies held high.
       Interval figure and a limit of 12 cycles. Its activity over the
       decoding window is used for power.
   * - ``latency``
     - latency
     - Each problem alone into an idle block: accepted on the next edge,
       latency limit, latency figure, ``STATUS.IDLE`` after each problem. Then
       a burst of six problems into the idle block, whose first two problems
       must be accepted on consecutive edges and whose first problem must meet
       the same limit.
   * - ``directed``
     - directed
     - Malformed problems (error bit, codes, ``MALFORMED``), the folded winning
       pair in odd and even counts, Z-type problems, odd counts and boundary
       matches. A step 1 pair in slots 7 and 15 on rows 8 and 9, and node 5 in
       slot 12 with its partner in slot 15.
   * - ``random``
     - random
     - Random gaps on ``prob_*`` and random low readies on ``corr_*`` and
       ``ovf_*`` (30% each).
   * - ``backpressure``
     - overflow
     - ``ovf_ready`` low while two overflow problems and up to twelve exact
       problems are sent. The exact ones must all complete, and the overflow
       ones wait (at least 100 cycles). Then ``corr_ready`` low while two exact
       and up to eight overflow problems are sent, and the overflow ones must
       leave. The rest run with random stalls (40%), and then the counters are
       compared.
   * - ``registers``
     - directed
     - ``ID``, ``CONTROL``, ``STATUS`` and counters. Writes to read-only
       registers answer OKAY and change nothing. Ten unmapped addresses answer
       DECERR to reads and writes. Writes of ones to undefined bits change
       nothing: ``CONTROL`` written 0xFFFF_FFFF reads 0x1, ``BOUNDARY[3]``
       written with bits 31:4 set reads back its four bits alone, and
       ``TABLE_HI[5]`` written with bits 31:16 set reads back bits 15:0
       alone. Read-back of all ``BOUNDARY`` entries and of
       every loaded table word. The staging register, including ``TABLE_HI``
       after ``TABLE_LO`` of another word. A write with no strobes still
       writes. A write and a read to ``BOUNDARY[7]`` issued in the same cycle
       return the new value. ``ENABLE`` at 0 keeps ``prob_ready`` low for 100
       cycles with a problem offered. ``STATUS`` shows a nonzero occupancy and
       ``IDLE`` at 0 while both outputs are held.
   * - ``rewrite``
     - random (first 40), rewrite
     - The table writes from ``rewrite.writes.hex`` are issued while 40 random
       problems run, and those problems get the form check. After the last B
       response the rewrite set must match exactly, and the rewritten words
       read back new.
   * - ``core_reset``
     - directed, three passes
     - ``rst_n`` falls 0.3 cycle after an edge at which ``prob_valid`` and
       ``prob_ready`` are high. Both readies and valids must be low 0.1 cycle
       later. 24 words are written around the reset, and the ``ID`` register is
       read during it. Afterwards ``CONTROL`` and the counters read 0, each
       written word reads a value that its responses allow, and ``BOUNDARY``
       and a sample of the loaded words are kept. The problem held on
       ``prob_*`` throughout is accepted once ``ENABLE`` is set again and
       decodes exactly, as does the rest of the traffic.
   * - ``axi_reset``
     - directed, three passes
     - ``axi_rst_n`` falls between edges twice in traffic with 10% random
       stalls, once with a ``TABLE_LO`` write waiting on ``bready`` and once
       with a table read in flight. The AXI readies and valids must fall at
       once. An access is issued in the first cycle after each release. The cut
       write must not be replayed, ``CONTROL`` is kept, problem traffic must
       move during the reset, and every result and counter matches.

The words written around the core reset are checked against a set of allowed
values that the bench builds from the responses. A ``TABLE_HI`` write answered
OKAY leaves only its new value, made from the staging register. One answered
SLVERR adds that value to the old ones. The staging register is taken as the
last ``TABLE_LO`` answered OKAY with no core reset during it, or 0 from the
reset on. A stale staging register after the reset therefore shows as a wrong
word.

Run time
--------

The nine runs take 196,600 ``clk`` cycles together, and loading the tables
takes 166,500 of them. The table gives each run's simulation time in the bench
check of commit 900ba1e (``signoff run signoff/campion_mwpm.toml --only bench
-j 1``, output in ``build/signoff/verif_bench``), on a shared machine with a
load average of 5 to 9. The runs took 2.6 s together against the budget of
40 s, at 50,000 to 80,000 cycles per second. The whole check, with the
Verilator build, took 72 s. In the sign-off run of the mutants at commit
d7c152c, under a load average of about 12, the same runs took 3.2 s and the
bench check 188 s.

================ ========= ============ ==========
Run              Cycles    Loading      Time (s)
================ ========= ============ ==========
``workload``     40,433    36,747       0.52
``latency``      21,407    17,987       0.27
``directed``     7,785     7,327        0.10
``random``       38,141    35,507       0.51
``backpressure`` 29,331    28,407       0.36
``registers``    19,181    7,367        0.26
``rewrite``      19,523    18,107       0.29
``core_reset``   12,151    7,707        0.19
``axi_reset``    8,599     7,367        0.11
================ ========= ============ ==========

Each table access takes five AXI cycles, and a word needs two. Presenting the
next write while a B response is pending gains nothing, because the slave takes
the next write only after the response.

A profile of the ``directed`` run (Verilator ``--prof-cfuncs``) puts 72% of the
simulation time in two blocks of ``enumerator`` and 10% in one block of
``assembly``. One of the enumerator blocks runs about 1,280 times per cycle. The
bench takes under 1%. The run time therefore depends on how fast those blocks
simulate, and not on the bench.

Mutants
-------

The mutant check draws 30 mutants over all modules and 20 more in control
logic, and passes at 26 and 14 caught. CI runs the default draw. The draws below ran with
``signoff run signoff/campion_mwpm.toml --only mutants -j 2`` (with ``bench``
added from commit d7c152c on, and ``--seed 2`` for the other draw).

============ ========= ============================================ ======== ======== ======
Draw         Commit    Output                                       All      Control  Result
============ ========= ============================================ ======== ======== ======
default      77efe8c   a clean export of the commit                 26 of 30 19 of 20 pass
default      d7c152c   ``build/signoff/verif_mutants``              29 of 30 19 of 20 pass
default      771ffba   ``build/signoff/verif_mutants_default``      29 of 30 19 of 20 pass
seed 2       d7c152c   ``build/signoff/verif_mutants_seed2``        23 of 30 18 of 20 fail
seed 2       e98874e   ``build/signoff/verif_mutants_seed2b``       25 of 30 19 of 20 fail
seed 2       771ffba   ``build/signoff/verif_mutants_seed2c``       28 of 30 20 of 20 pass
============ ========= ============================================ ======== ======== ======

The bench, cases and RTL of commit e98874e are those of commit b002617, because
the commits between them change only the flow. At commit 771ffba both draws pass.
The default draw leaves survivors 9 and 106 as before, and the seed 2 draw leaves
survivors 7 and 13. None of the four changes an output.

Default draw
~~~~~~~~~~~~

The default draw at commit 77efe8c left five survivors. Three are caught since
commit d7c152c, and two change no output after the first core reset.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Mutant
     - Change
     - Answer
   * - 9
     - ``assembly``: in slot 5, node 6's slot is compared with bit 2
       inverted
     - No output can show it, see below
   * - 11
     - ``input_queue``: bit 4 of the next count inverted in the term that
       drops ``prob_ready`` before a queue read
     - Caught by ``latency``. The mutant drops ``prob_ready`` for a cycle
       after a problem enters an empty queue, and the burst now checks that
       the second problem is taken on the next edge
   * - 24
     - ``predecoder``: in the neighbor test of slots 7 and 15, bit 3 of slot
       15's row is read as 0 on the low half
     - Caught by ``directed``, case "step 1 pair in slots 7 and 15, rows 8
       and 9". Without that pair, twelve isolated defects remain and the
       problem leaves as overflow
   * - 31
     - ``assembly``: bit 0 of node 5's partner code is lost in slot 12
     - Caught by ``directed``, case "node 5 in slot 12, partner in slot 15".
       Step 1 removes seven of slots 0 to 11, so node 5 sits in slot 12
   * - 106
     - ``core_regs``: ``armed`` set at every edge out of reset
     - No output can show it after the first core reset, see below

Mutant 9. Dispatch numbers the defect nodes in slot order, so defect node n sits
in slot n or higher. Slot 5 of the RTL takes node 6 only in slot 5, and the
mutant only in slot 1. Neither can happen, and boundary and dummy nodes are
excluded by their kind, so the hit stays 0 in both. The proof from a start of
zeros cannot see the slot order, because it holds across dispatch, the gather
and the record FIFO.

Mutant 106. ``armed`` is cleared by the core reset and set at the first edge
after it at which ``access_request`` is low, so it only matters when the
request is still high as the core leaves reset. The AXI slave raises a request
only when ``core_in_reset`` is low, and while it waits drops the request at the
first AXI edge at which ``core_in_reset`` is high. ``core_in_reset`` follows the
core's synchronous reset by one edge, and ``reset_sync`` holds that reset for at
least two cycles. A request raised before the reset has therefore fallen by the
first edge after the release, and a new one is raised at the second edge at the
earliest. At the first edge, ``load`` reads the cleared flag in both designs.
From the second edge on, it sees either a low request or ``armed`` at 1 in
both. The two differ only from a start with no core reset, and every run
begins with one.

Seed 2
~~~~~~

The draw with ``--seed 2`` left nine survivors at commit d7c152c. Three are
caught since commit b002617, three more since commit eef82e2 and one since
commit 771ffba. The other two change no output.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Answer
   * - 1
     - ``gather_crossbar``: in pair 37 (nodes 5 and 8), bit 0 of the term
       for bank 7 and offset 8 stuck at 0
     - Caught by ``directed`` since commit eef82e2, case "nodes 5 and 8 on
       bank 7 at offset 8, odd
       weight". With their weight one lower, nodes 5 and 8 pair and the
       winner changes
   * - 4
     - ``gather_scheduler``: in ``served`` of pair 42 (nodes 7 and 8), the
       issued term of bank 0 stuck at 1, so the pair counts as read whenever
       its row matches the issued row of its bank
     - Caught by ``directed`` since commit eef82e2, case "nodes 7 and 8 on
       row 0 of bank 0, bank 0 read again". The pair's word 0 sits in row 0, and the issued row of a
       bank that reads nothing is 0, so the pair captures in every idle cycle
       of bank 0. It ends with the weight of word 120, read after its own
       word, and goes to the boundary
   * - 7
     - ``gather``: ``~write`` stuck at 1 in ``data_valid`` of bank 3
     - No output can show it, see below
   * - 8
     - ``axi_slave``: the B handshake term of ``response_taken`` stuck at 1
     - Caught by ``registers`` since commit b002617. The master holds
       ``bready`` low for ten AXI cycles, and the mutant drops ``bvalid``
       after one
   * - 13
     - ``record_fifo``: ``!record_empty`` stuck at 1 in ``pop``
     - No output can show it, see below
   * - 19
     - ``predecoder``: ``x[0] | y[0]`` stuck at 0 in a degree count of
       ``degree_one_next``
     - Caught by ``directed`` since commit b002617, case "slot 1 between
       slots 12 and 14, kept by step 1". Slot 12 is given partner 1 instead of
       the boundary
   * - 30
     - ``gather_crossbar``: in pair 22 (nodes 2 and 8), bit 1 of the term
       for bank 0 and offset 9 stuck at 1 where it enters the OR, which sets
       bit 1 of the weight whenever the pair reads bank 0
     - Caught by ``directed`` since commit eef82e2, case "nodes 2 and 8 on
       bank 0, weight bit 1 clear". With their weight two higher, nodes 2 and 8 no longer pair
   * - 94
     - ``core_regs``: next value of ``dropped`` stuck at 0 (control)
     - Caught by ``axi_reset`` since commit 771ffba, see below
   * - 101
     - ``predecoder``: ``removal[67]`` (slots 5 and 8) stuck at 0 in
       ``removed`` (control)
     - Caught by ``directed`` since commit b002617, case "step 1 pair in slots
       5 and 8". The pair stays in the problem, which then leaves as overflow

Mutant 94. ``dropped`` records that the AXI side let the request fall while the
core performed the access, which only an AXI reset does. When the request is
high again at the end of the access, it is already the next access, and the
core must finish without ack. The mutant acknowledges instead, so the next
access takes the answer of the cut one. The ``axi_reset`` run reaches this with
the directed case "29 words on bank 5", whose gather reads bank 5 for 29 cycles
in a row. A ``TABLE_LO`` read of a bank 5 word is issued 12 cycles after the
problem is accepted and cut by an AXI reset of four AXI cycles, the shortest
allowed. It is still waiting for the bank when the ID read presented at the
release reaches the core. The mutant answered that ID read with the table word.
The case also holds for a read issued 8 to 16 cycles after acceptance.

Mutant 7. The mutant makes a table write to bank 3 also load the bank's read
data register on the next edge and its late data register on the edge after.
Each of the two registers is used on the edge right after a read loads it.
The data register is used by the late register and, for a table read, by
``table_rdata`` (at ``table_step_2``), and the late register by a crossbar
capture (at ``served_step_3``). A later load therefore cannot replace a value
before it is used. A load on the same edge as a read's own would need the write
and the read in one cycle. That cannot happen, because a write is granted only
in a cycle without a problem read of its bank (``table_grant``), and the table
port performs one access at a time. The extra values are never used.

Mutant 13. The gather pushes a record in the cycle in which the enumerator
takes the set (both are ``set_valid`` and ``set_ready``), and ``set_valid`` is
low while the FIFO is full. The enumerator marks the last issue cycle of each
problem that it takes, the minimum tree raises ``result_valid`` once for that
mark, and assembly pops one cycle later. Every pop therefore has a record that
was pushed when its problem started, and the gather, the FIFO, the enumerator,
the minimum tree and assembly share the core reset. ``record_empty`` is 0
whenever ``record_pop`` is 1, so the guard never acts.

Design review findings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Finding
     - Run and check
   * - R1
     - ``directed``: folded winning pair in odd and even counts, exact
   * - R2
     - ``directed`` and ``random``: Z-type problems, exact
   * - R4
     - ``latency``: time-like and one-check cases within the limit;
       ``workload`` interval
   * - R6
     - ``core_reset`` and ``axi_reset``: each reset asserted between edges with
       a transfer pending, outputs checked before the next edge, access or
       problem in the first cycle after release
   * - R7
     - ``latency``: burst of six into an idle block
   * - R8
     - ``backpressure``: each output port stalled while the other must keep
       moving
   * - R9
     - ``core_reset``: table writes around the reset and read-back of every
       such word
   * - S1
     - ``core_reset``: the same read-back, and the kept words and boundary
       table
   * - S2
     - ``axi_reset``: no replay of the cut write, access right after release;
       ``core_reset``: responses around the reset

Not checked
-----------

* Counter wrap-around, and a counter read in the same cycle as an increment.
* Queue full at 64 entries, beyond the occupancy being between 1 and 64.
* A full weight table. Each run loads and the ``registers`` run reads back only
  the words its problems can read (about 300 of 1,830 for the directed set).
* A ``BOUNDARY`` write while problems run, and a table read while problems
  run. Table writes during traffic are covered by ``rewrite``.
* Address bits 1:0, which the interface specification says are ignored.
* Latency under load, except the first problem of the burst.
* Scan. ``scan_en`` and ``scan_mode`` are held at 0 and ``scan_out`` is not
  read.
* ``awprot`` and ``arprot`` other than 0.
