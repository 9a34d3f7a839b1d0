Run r22: the release run of release 1.0.1
=========================================

Run ``r22`` is ``make signoff SIGNOFF_ARGS=--release SIGNOFF_RUN=r22`` in a
fresh clone of commit 0bd6de2 with an empty build folder and the locked
limits beside the clone, started at 18:26 and ended at 21:05
(2 h 39 min), with the flow, the ECO, both designs' views, both sign-off
runs under the release bars, the project's checks, the model check and the
generated tables. The release bars compare the figures with
``runs/signoff.csv``, which holds r21's record.

Result
------

::

   SIGNOFF PASS campion_mwpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS campion_mwpm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock and the record item (17 of 17 on each design) passed. Every
project check of the flow passed on both designs: four-state reset run,
reset fanout, floorplan, clock checks at SS and FF, SLVT share, scan shift
through 16 chains, the abstract check on both abstracts and its failing
case on the square abstract, and for the ECO the banned-cell, macro and pin
checks. The model check failed at all three corners on both designs
(frozen 356, 364 and 340 findings at SS, TT and FF; ECO 356, 355 and 296),
almost all of them outputs, and its failing case failed on the one moved
arc alone. ``make signoff`` therefore ended with an error from the model
check and from nothing else.

One commit, one database
------------------------

``scripts/compare_builds.sh`` on the build folders of r21 (commit 2d1ca1c)
and r22 (commit 0bd6de2, whose flow up to the GDS is 2d1ca1c's)::

   SAME campion_mwpm/6_final.odb 5b7207544d128c9a227b502c80e9358d6a3aa6e2f4a55457722cf6af35e63c06
   SAME campion_mwpm/6_final.gds 47d2f226b4219d9091241d57e879338be427bcb7304782c4eb6145ad0b4bb213
   SAME campion_mwpm_eco/6_final.odb 336eb600ceeabd681c5efe321dd5fa4e68f77e906ad9133f4ba7e374b6aeaef0
   SAME campion_mwpm_eco/6_final.gds d23705bf92511607d049986830947e930391a0d1b764b16517a0d706173d966b
   PASS builds identical

The two runs were made in different clones, at different times and in
different processes, so the final databases and GDS of both designs follow
from the committed files alone. The placed, clock-tree, global-route and
first routed databases of both runs are also r18's.

Figures
-------

r22's figures equal r21's and r20's.

============================== ================ ================
Figure                         Frozen design    ECO design
============================== ================ ================
Setup WNS at SS, TT, FF (ps)   +13.2, +154.3,   +6.0, +149.8,
                               +217.8           +213.6
Hold WNS at SS, TT, FF (ps)    +14.6, +12.2,    +14.8, +12.6,
                               +6.7             +8.5
Scan shift setup at SS (ns)    +4.45            +4.44
Worst slew at SS (ns)          0.2986           0.3196
Clock-pin slew at TT (ps)      42.8             43.0
Port skew at SS (ps)           25.9             26.6
Worst port register at SS (ps) -26.8            -27.5
Static IR drop                 1.25% (7.85 mV)  1.25% (7.90 mV)
Power on the workload at SS    81.51 mW         81.57 mW
ECO swaps, added, rerouted     none             34, 0, 0
============================== ================ ================

Worst paths
-----------

``make worst-paths`` from the sign-off runs' own timing reports. The shift
mode's setup paths at SS are the reset ports' ``set_max_delay`` paths, and
its hold paths at FF equal the functional ones, since the sign-off hold
reports of the two modes list the same paths.

campion_mwpm
~~~~~~~~~~~~

func, setup at SS
^^^^^^^^^^^^^^^^^

=============================================== ================================================= ========== ===== ================= ===== =========================================================================== ========= =================
Startpoint                                      Endpoint                                          Slack (ps) Group Endpoint kind     Cells Largest step (ps)                                                           Skew (ps) Limited by
=============================================== ================================================= ========== ===== ================= ===== =========================================================================== ========= =================
``u_gather.u_scheduler.pending[17]$_SDFF_PN0_`` ``u_gather.u_scheduler.pending[44]$_SDFF_PN0_/D`` 13.2       clk   register D        15    ``_126770_/Y (OR5x1_ASAP7_75t_L) 79``                                       -116.4    logic depth
``u_gather.u_scheduler.pending[36]$_SDFF_PN0_`` ``u_gather.u_address_gate.u_icg/ENA``             19.8       clk   clock gate enable 9     ``u_gather.u_scheduler.pending[36]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L) 136`` -267.4    clock gate enable
``u_gather.address_bank[21]$_SDFF_PN0_``        ``u_gather.read_row_q[44]$_DFF_P_/D``             22.2       clk   register D        16    ``u_gather.address_bank[21]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L) 116``        -25.4     logic depth
``u_gather.u_scheduler.pending[1]$_SDFF_PN0_``  ``u_gather.read_row_q[21]$_DFF_P_/D``             30.8       clk   register D        16    ``_127666_/Y (OR3x1_ASAP7_75t_R) 87``                                       -44.0     logic depth
``u_gather.table_bank[1]$_DFF_P_``              ``u_gather.gen_bank[3].u_bank.u_ram/ce_in``       31.2       clk   macro pin ce_in   17    ``_149133_/Y (NAND2x2_ASAP7_75t_SL) 90``                                    -31.6     SRAM setup 50 ps
=============================================== ================================================= ========== ===== ================= ===== =========================================================================== ========= =================

func, hold at FF
^^^^^^^^^^^^^^^^

==================================== ================================================= ========== ===== ============= ===== =================================================================== ========= ========================
Startpoint                           Endpoint                                          Slack (ps) Group Endpoint kind Cells Largest step (ps)                                                   Skew (ps) Limited by
==================================== ================================================= ========== ===== ============= ===== =================================================================== ========= ========================
``u_gather.pair_leader[24]$_DFF_P_`` ``u_gather.u_scheduler.pending[24]$_SDFF_PN0_/D`` 6.7        clk   register D    4     ``u_gather.pair_leader[24]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) 52``     +79.5     short path against skew
``u_gather.pair_leader[26]$_DFF_P_`` ``u_gather.u_scheduler.pending[26]$_SDFF_PN0_/D`` 8.6        clk   register D    4     ``_135350_/Y (AO21x1_ASAP7_75t_R) 32``                              +79.8     short path against skew
``u_gather.bank_word[281]$_DFF_P_``  ``u_gather.bank_word_late[281]$_DFF_P_/D``        10.4       clk   register D    2     ``u_gather.bank_word[281]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) 49``      +52.6     short path against skew
``scan_in[11]``                      ``u_gather.bank_word_late[171]$_DFF_P_/SI``       12.3       clk   scan input    1     ``u_gather.bank_word_late[171]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 35`` +39.1     input minimum delay 0 ns
``u_gather.pair_leader[25]$_DFF_P_`` ``u_gather.u_scheduler.pending[25]$_SDFF_PN0_/D`` 13.2       clk   register D    4     ``_135359_/Y (AO21x1_ASAP7_75t_R) 37``                              +80.3     short path against skew
==================================== ================================================= ========== ===== ============= ===== =================================================================== ========= ========================

shift, setup at SS
^^^^^^^^^^^^^^^^^^

============= ================= ========== ========== ============= ===== ====================================== ========= ==============
Startpoint    Endpoint          Slack (ps) Group      Endpoint kind Cells Largest step (ps)                      Skew (ps) Limited by
============= ================= ========== ========== ============= ===== ====================================== ========= ==============
``axi_rst_n`` ``s_axi_wready``  3568.2     path delay output port   6     ``_134691_/Y (NOR2x1_ASAP7_75t_R) 98``           max delay 9 ns
``axi_rst_n`` ``s_axi_awready`` 3596.6     path delay output port   5     ``_134691_/Y (NOR2x1_ASAP7_75t_R) 98``           max delay 9 ns
``axi_rst_n`` ``s_axi_rvalid``  3604.8     path delay output port   5     ``_134691_/Y (NOR2x1_ASAP7_75t_R) 98``           max delay 9 ns
``axi_rst_n`` ``s_axi_bvalid``  3610.0     path delay output port   5     ``_134691_/Y (NOR2x1_ASAP7_75t_R) 98``           max delay 9 ns
``axi_rst_n`` ``s_axi_arready`` 3626.1     path delay output port   5     ``_134691_/Y (NOR2x1_ASAP7_75t_R) 98``           max delay 9 ns
============= ================= ========== ========== ============= ===== ====================================== ========= ==============

shift, hold at FF
^^^^^^^^^^^^^^^^^

==================================== ================================================= ========== ===== ============= ===== =================================================================== ========= ========================
Startpoint                           Endpoint                                          Slack (ps) Group Endpoint kind Cells Largest step (ps)                                                   Skew (ps) Limited by
==================================== ================================================= ========== ===== ============= ===== =================================================================== ========= ========================
``u_gather.pair_leader[24]$_DFF_P_`` ``u_gather.u_scheduler.pending[24]$_SDFF_PN0_/D`` 6.7        clk   register D    4     ``u_gather.pair_leader[24]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) 52``     +79.5     short path against skew
``u_gather.pair_leader[26]$_DFF_P_`` ``u_gather.u_scheduler.pending[26]$_SDFF_PN0_/D`` 8.6        clk   register D    4     ``_135350_/Y (AO21x1_ASAP7_75t_R) 32``                              +79.8     short path against skew
``u_gather.bank_word[281]$_DFF_P_``  ``u_gather.bank_word_late[281]$_DFF_P_/D``        10.4       clk   register D    2     ``u_gather.bank_word[281]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) 49``      +52.6     short path against skew
``scan_in[11]``                      ``u_gather.bank_word_late[171]$_DFF_P_/SI``       12.3       clk   scan input    1     ``u_gather.bank_word_late[171]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 35`` +39.1     input minimum delay 0 ns
``u_gather.pair_leader[25]$_DFF_P_`` ``u_gather.u_scheduler.pending[25]$_SDFF_PN0_/D`` 13.2       clk   register D    4     ``_135359_/Y (AO21x1_ASAP7_75t_R) 37``                              +80.3     short path against skew
==================================== ================================================= ========== ===== ============= ===== =================================================================== ========= ========================

campion_mwpm_eco
~~~~~~~~~~~~~~~~

func, setup at SS
^^^^^^^^^^^^^^^^^

====================================================================== ================================================= ========== ===== ================= ===== =========================================================================== ========= =================
Startpoint                                                             Endpoint                                          Slack (ps) Group Endpoint kind     Cells Largest step (ps)                                                           Skew (ps) Limited by
====================================================================== ================================================= ========== ===== ================= ===== =========================================================================== ========= =================
``u_gather.address_bank[26]$_SDFF_PP0_``                               ``u_gather.u_scheduler.pending[44]$_SDFF_PN0_/D`` 6.0        clk   register D        15    ``u_gather.address_bank[26]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L) 98``         -62.5     logic depth
``u_gather.gen_order_first[0].gen_order_second[3].check_b[5]$_DFF_P_`` ``u_gather.fold_bound[14]$_DFF_P_/D``             6.5        clk   register D        11    ``_083226_/Y (INVx1_ASAP7_75t_L) 131``                                      -31.6     logic depth
``u_gather.u_scheduler.pending[36]$_SDFF_PN0_``                        ``u_gather.u_address_gate.u_icg/ENA``             7.5        clk   clock gate enable 9     ``u_gather.u_scheduler.pending[36]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L) 136`` -268.1    clock gate enable
``u_gather.gen_order_first[0].gen_order_second[2].check_b[3]$_DFF_P_`` ``u_gather.fold_bound[11]$_DFF_P_/D``             9.8        clk   register D        12    ``_109294_/Y (NAND2x1_ASAP7_75t_R) 134``                                    -32.3     logic depth
``u_gather.address_bank[47]$_SDFF_PN0_``                               ``u_gather.read_row_q[59]$_DFF_P_/D``             11.0       clk   register D        15    ``_125321_/Y (OR3x1_ASAP7_75t_R) 112``                                      -24.8     logic depth
====================================================================== ================================================= ========== ===== ================= ===== =========================================================================== ========= =================

func, hold at FF
^^^^^^^^^^^^^^^^

==================================== ================================================= ========== ===== ============= ===== =================================================================== ========= ========================
Startpoint                           Endpoint                                          Slack (ps) Group Endpoint kind Cells Largest step (ps)                                                   Skew (ps) Limited by
==================================== ================================================= ========== ===== ============= ===== =================================================================== ========= ========================
``u_gather.pair_leader[26]$_DFF_P_`` ``u_gather.u_scheduler.pending[26]$_SDFF_PN0_/D`` 8.5        clk   register D    4     ``_135350_/Y (AO21x1_ASAP7_75t_R) 32``                              +80.8     short path against skew
``u_gather.pair_leader[24]$_DFF_P_`` ``u_gather.u_scheduler.pending[24]$_SDFF_PN0_/D`` 9.5        clk   register D    4     ``u_gather.pair_leader[24]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) 54``     +80.4     short path against skew
``u_gather.bank_word[281]$_DFF_P_``  ``u_gather.bank_word_late[281]$_DFF_P_/D``        10.0       clk   register D    2     ``u_gather.bank_word[281]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) 49``      +53.4     short path against skew
``scan_in[11]``                      ``u_gather.bank_word_late[171]$_DFF_P_/SI``       13.1       clk   scan input    1     ``u_gather.bank_word_late[171]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 35`` +38.8     input minimum delay 0 ns
``u_assembly.entry[206]$_DFF_P_``    ``u_assembly.entry[114]$_DFF_P_/D``               14.1       clk   register D    4     ``u_assembly.entry[206]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) 31``        +42.9     short path against skew
==================================== ================================================= ========== ===== ============= ===== =================================================================== ========= ========================

shift, setup at SS
^^^^^^^^^^^^^^^^^^

============= ================= ========== ========== ============= ===== ====================================== ========= ==============
Startpoint    Endpoint          Slack (ps) Group      Endpoint kind Cells Largest step (ps)                      Skew (ps) Limited by
============= ================= ========== ========== ============= ===== ====================================== ========= ==============
``axi_rst_n`` ``s_axi_wready``  3564.6     path delay output port   6     ``_134691_/Y (NOR2x1_ASAP7_75t_R) 98``           max delay 9 ns
``axi_rst_n`` ``s_axi_awready`` 3588.9     path delay output port   5     ``_134691_/Y (NOR2x1_ASAP7_75t_R) 98``           max delay 9 ns
``axi_rst_n`` ``s_axi_rvalid``  3597.0     path delay output port   5     ``_134691_/Y (NOR2x1_ASAP7_75t_R) 98``           max delay 9 ns
``axi_rst_n`` ``s_axi_bvalid``  3602.8     path delay output port   5     ``_134691_/Y (NOR2x1_ASAP7_75t_R) 98``           max delay 9 ns
``axi_rst_n`` ``s_axi_arready`` 3623.6     path delay output port   5     ``_134691_/Y (NOR2x1_ASAP7_75t_R) 98``           max delay 9 ns
============= ================= ========== ========== ============= ===== ====================================== ========= ==============

shift, hold at FF
^^^^^^^^^^^^^^^^^

==================================== ================================================= ========== ===== ============= ===== =================================================================== ========= ========================
Startpoint                           Endpoint                                          Slack (ps) Group Endpoint kind Cells Largest step (ps)                                                   Skew (ps) Limited by
==================================== ================================================= ========== ===== ============= ===== =================================================================== ========= ========================
``u_gather.pair_leader[26]$_DFF_P_`` ``u_gather.u_scheduler.pending[26]$_SDFF_PN0_/D`` 8.5        clk   register D    4     ``_135350_/Y (AO21x1_ASAP7_75t_R) 32``                              +80.8     short path against skew
``u_gather.pair_leader[24]$_DFF_P_`` ``u_gather.u_scheduler.pending[24]$_SDFF_PN0_/D`` 9.5        clk   register D    4     ``u_gather.pair_leader[24]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) 54``     +80.4     short path against skew
``u_gather.bank_word[281]$_DFF_P_``  ``u_gather.bank_word_late[281]$_DFF_P_/D``        10.0       clk   register D    2     ``u_gather.bank_word[281]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) 49``      +53.4     short path against skew
``scan_in[11]``                      ``u_gather.bank_word_late[171]$_DFF_P_/SI``       13.1       clk   scan input    1     ``u_gather.bank_word_late[171]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 35`` +38.8     input minimum delay 0 ns
``ovf_data[5]$_DFF_P_``              ``ovf_data[50]$_DFF_P_/SI``                       14.1       clk   scan input    1     ``ovf_data[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) 31``                  +31.0     scan shift path
==================================== ================================================= ========== ===== ============= ===== =================================================================== ========= ========================

Models after the release
------------------------

The model check's output findings come from ``write_timing_model`` timing
the outputs with the SDC's 5 fF load still in the output nets' reduced
parasitics, so that the chip counts the load twice. Commit 1b8a650, after
the release, moves each clock-to-output table down by that load. Its views
and model check, run on a copy of r21's build (the same databases as
r22's), pass at FF on both designs and leave 10 findings at SS on each
design and 15 (frozen) and 8 (ECO) at TT, listed in the README.
