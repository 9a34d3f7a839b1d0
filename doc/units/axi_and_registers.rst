AXI slave and core registers
============================

The register path has two halves. ``axi_slave`` runs on ``axi_clk`` and talks
AXI4-Lite. ``core_regs`` runs on ``clk`` and holds the register map, the four
counters, the staging register and the loader that reaches the weight banks
through the gather. Between them is a four-phase level handshake. Because
``axi_clk`` is a synchronous divide-by-two of ``clk``, every signal that crosses
is a plain register timed as a 1 ns path, and no synchronizer is used. Only
levels cross, since a one-cycle core pulse can fall between two AXI edges.

Handshake
---------

================== ========= =====================================================
Signal             From      Meaning
================== ========= =====================================================
``access_request`` AXI       An access is offered. Held until ``access_ack``
``access_write``   AXI       Write when 1, with the payload below
``access_addr``    AXI       Byte address, bits 1:0 ignored
``access_wdata``   AXI       Write data
``access_ack``     core      The access is done. Held until the request falls
``access_resp``    core      OKAY or DECERR, valid with ack
``access_rdata``   core      Read data, valid with ack
``core_in_reset``  core      Registered copy of the core's synchronous reset
================== ========= =====================================================

The rules are:

* The AXI side raises the request with the payload and holds both until it
  sees ack. It then gives the B or R response and drops the request.
* The core takes an access when it sees the request high, its own ack low, and
  has seen the request low at least once since its reset. It raises ack with the
  response once the access is done and drops ack when it sees the request low.
* The AXI side starts an access only while ack is low, which covers the cycles
  after an AXI reset as well.
* If ``core_in_reset`` is high when an access would start, or while it waits for
  ack, the AXI side answers SLVERR at once and drops the request. At the start
  the request is never raised, because a request that is high when the core
  leaves reset is not taken, and the access would wait forever.

Normal operation
----------------

An access starts at the AXI edge at which the slave is idle and sees its
channels valid. A write needs ``awvalid`` and ``wvalid`` together and wins over
a read in the same cycle. The slave stores the address and data at that edge and
raises the request at once. The readies follow as a one-cycle pulse in the next
cycle. Because a master must hold a raised valid until its handshake, the
transfer always completes in that cycle, and the readies come straight from
flops, which keeps the 1.1 ns input budget clear of any path to an output.

The core copies the payload into its own register on the first edge that sees
the request. The copy stays put for the whole access, so a table access keeps
its word and data even if the AXI side is reset meanwhile. On the next edge the
core decodes the address and performs a register access, or raises
``table_request`` for a table access. A ``BOUNDARY`` read waits two more
cycles for the weight from the gather.

=============================== ======================= =====================
Step                            Edge                    Registered
=============================== ======================= =====================
Valid seen, payload stored      AXI edge A0             payload, request
Ready pulse, AXI handshake      AXI edge A1             readies
Payload copied into the core    ``clk`` edge A0 + 1     core payload
Register read or write done     ``clk`` edge A1         ack, resp, rdata
Ack seen, response raised       AXI edge A2             bvalid or rvalid
Response handshake              AXI edge A3             (with ready high)
=============================== ======================= =====================

A register access thus takes four AXI cycles from the first valid to the
response handshake. A ``BOUNDARY`` read takes five, because its ack comes at
``clk`` edge A0 + 4, and a table access with a free bank takes six.

Table and boundary loading
--------------------------

A write to ``TABLE_LO`` only loads the 32-bit staging register and needs no
bank. A write to ``TABLE_HI[w]`` and a read of either half go to the gather as
``table_word = w``, with ``table_wdata = {wdata[15:0], staging}`` for a write.
The request is held until the one-cycle ``table_done``, and read data is taken
with it.

The gather registers the request, word and data as they arrive. It grants the
registered request in the first cycle in which its read register holds no
problem read of that bank, and raises ``table_done`` three cycles after the
grant, with ``table_rdata`` in a register loaded on the same edge. With the
bank free the access adds five ``clk`` cycles to a register access
(``table_request`` rises at ``clk`` edge A0 + 2, ``table_done`` at A0 + 6, ack
at A0 + 7). The AXI side sees that ack at A4, the same AXI edge as with an
unregistered port, so the registered request costs no AXI cycle. Problems read
no bank in the first cycle of each gather, so the wait for the grant is at
most one gather. The registers on both sides of the
port were added after the global route of run r3, where the bank row and
enable registers in the gather failed by 44.8 and 32.9 ps.

A write to ``BOUNDARY[i]`` is a one-cycle ``boundary_write`` with index and
weight. The boundary table in the gather registers all three, so the entry
takes the weight on the second edge after ``boundary_write`` rises, at ``clk``
edge A0 + 4, which is the edge at which ``bvalid`` rises at the earliest.

A read of ``BOUNDARY[i]`` gets ``boundary_rdata``, the weight at
``boundary_index``, which the gather returns from a register two cycles after
the index. The index is the payload address, so it is set on the payload edge
A0 + 1, and the core stays in ``PERFORM`` until the weight has arrived
(``perform_count`` at 2). The ack comes at A0 + 4 instead of A0 + 2, and other
register accesses are not delayed. Before, the core selected the weight from
all 240 table bits in the decode cycle, and at the global route of run r3 that
select across the block failed by 106.5 ps into ``access_rdata``.

Registers and clock gates
-------------------------

================================= ====== ==========================================
Register                          Bits   Load
================================= ====== ==========================================
AXI payload (write, addr, wdata)  49     start of an access, clock gate
AXI read data                     32     ack of a read, clock gate
Core payload (write, addr, wdata) 47     first edge of an access, clock gate
Core read data                    32     end of a read, clock gate
PERFORM cycle count               2      every cycle in ``PERFORM``, reset by the
                                         payload load
Staging register                  32     ``TABLE_LO`` write, clock gate
PROBLEMS and the other counters   4 x 32 each event pulse, one clock gate each
CONTROL.ENABLE                    1      ``CONTROL`` write
================================= ====== ==========================================

Every clock gate has the synchronous reset ORed into its enable, so the gated
registers reset too. The counters take ``problem_accepted``, the gated
``corr_valid && corr_ready``, the gated ``ovf_valid && ovf_ready`` and
``malformed`` from dispatch. A read in the cycle of an increment returns the old
value, because the read data is taken from the counter's output in the decode
cycle.

Resets
------

The two resets are independent, and each half resets from its own
``reset_sync``. The top gates ``awready``, ``wready``, ``arready``, ``bvalid``
and ``rvalid`` with the AXI synchronizer's asynchronously asserted output, so
the port goes quiet at once while the synchronous reset of the slave follows two
edges later.

AXI reset alone
   The slave drops the request and returns to idle, and the transfer in flight
   ends without a response. The core keeps its registers. If the core had
   already taken the access, it completes it. Should the request fall before the
   ack, the core finishes the access without raising ack, because the slave
   would otherwise take that ack as the answer to its next access. An ack that
   was already high falls when the core sees the request low. The slave starts
   the next access only when ack is low, so an access in the first cycle after
   the release is answered correctly, even while the core is still busy with the
   old one.

Core reset alone
   ``core_in_reset`` rises on the third ``clk`` edge after ``rst_n`` falls and
   falls on the fifth edge after it rises. An access that starts in that window
   is answered SLVERR without a request. The core clears CONTROL, the counters,
   the staging register and its own handshake state, and ignores a request until
   it has seen it low. The weight banks and the boundary flops in the gather are
   not reset.

Access in flight when the core reset arrives
   The slave sees ``core_in_reset`` while it waits for ack, answers SLVERR and
   drops the request. A table request is cut by the reset. The bank write is a
   single SRAM cycle, so the word holds either the old or the new value, and the
   interface leaves it open which.

The slave relies on the AXI rule that a master holds its valids low while in reset. The
slave commits an access when it first sees the valids, one cycle before its
readies rise, so a valid that fell without a handshake would still be
performed.

Decisions
---------

The interface and the specification left these points open, and they are now
fixed in the interface document where they are visible at the port:

* Address bits 1:0 are ignored.
* A write arrives, for the ordering rule, when both its address and its data
  are present. A read that arrives while only the write address is present goes
  first.
* The SLVERR window of a core reset is given in ``clk`` edges, as above. An
  access that starts ten ``clk`` cycles after the release or later is performed.
* An access whose request falls before its ack is finished without an ack.
* The R data of an error response carries no meaning. DECERR reads return 0.

Results
-------

Synthesis with the flow's Yosys script on the ASAP7 SS LVT and RVT libraries,
and OpenSTA on each unit alone with ideal clocks. On ``axi_slave`` the AXI
inputs reach their last flop 0.13 ns after the 1.1 ns input budget.

=========== ===== ===== ==== ========== ==========================================
Unit        Cells Flops ICGs Area um2   Worst register path
=========== ===== ===== ==== ========== ==========================================
axi_slave   376   91    2    49.4       0.23 ns of 2 ns
core_regs   1866  251   7    214.4      0.43 ns of 1 ns (counter increment)
=========== ===== ===== ==== ========== ==========================================

The synthesis figures are from the version before the ``BOUNDARY`` read moved
into the gather, which added the cycle count and removed the 240-bit select,
and they were not repeated.

A scratch testbench ran both units with the two reset synchronizers and a
gather stand-in whose delay is set per test. It covered register reads and
writes, read-only writes, all 60 boundary weights, table writes and read-back
at words 0, 1, 2, 7 to 11, 20, 100, 1000 and 1827 to 1829, every DECERR class, a write
and read offered in one cycle, SLVERR during a core reset, an access at 16
offsets around the core reset release, a core reset while a table write waited,
and an AXI reset at 24 offsets into a table read, each followed by an access in
the first cycle after the release. Two deliberate faults (no request-fell flag
in the core, and a request raised while the core is in reset) each made it fail.
The same bench under Icarus found no unknown handshake, port or control output
after the resets had acted, and it failed once CONTROL lost its reset.

With every unit in place, the top-level testbench passed all nine of its runs,
among them ``registers``, ``core_reset`` and ``axi_reset``.
