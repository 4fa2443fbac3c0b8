First synthesis
===============

The first synthesis of all three levels ran on 2026-12-20 with ``make synth``,
on the bank and vas_park of commit f4ae8f8 and on vas_top as it stood, not yet
committed, at 18:13 UTC.  The stamps of that run are ``8a07d94a71db``
(vas_bank), ``4c48b73c0cfa`` (vas_park) and ``0d3784c89095`` (vas_top).
Synthesis read the SS corner (0.63 V, 100 C) with LVT as the base flavour and
SLVT for combinational cells only, and timed the functional mode of
``flow/sdc``.  vas_top was built with both partitions as black boxes.  The
tools and settings are described in ``tools/README.rst``.

Results
-------

Cells are standard cells, without the SRAM macros and the partitions.  Every
flip-flop but the top's four reset-synchronizer stages is later swapped for
its scan twin SDFH (0.0729 um2 more each), which gives the area with scan.
The estimated slack is the synthesis tool's estimate of the layout, with a late derate
5% above sign-off's on paths between registers.  The ideal-clock slack counts
wires by fan-out alone, before any repair.

============ ======= ========== ========== ========= ========= ====== ========= ==========
Level        Cells   Flip-flops SLVT share Cell area With scan SRAM   Estimated Ideal-clock
                                           (um2)     (um2)     (um2)  slack     slack
============ ======= ========== ========== ========= ========= ====== ========= ==========
vas_bank     29,558  7,091      5.5%       4,289     4,806     2,978  +1 ps     +146 ps
vas_park     20,631  7,879      3.6%       3,598     4,173     1,376  +9 ps     +39 ps
vas_top      40,123  15,322     2.1%       7,342     8,458     344    +4 ps     -5 ps
All levels   178,986 51,565     4.5%       28,096    31,854    13,630
============ ======= ========== ========== ========= ========= ====== ========= ==========

The last row counts the bank four times.  SLVT cells are 8,079 of 178,986,
far under the specification's 25%.  No level uses DFFHQx4, and every
instantiated clock gate stayed (2 in the bank, 66 in vas_park, 72 in vas_top,
as many as the RTL holds).

The planned size
----------------

================ ============= ============= =============== ===============
Level            Cells planned Cells, first  Cell area       Cell area with
                               synthesis     planned (um2)   scan (um2)
================ ============= ============= =============== ===============
vas_bank         20,000        29,558        2,900           4,806
vas_park         19,000        20,631        3,100           4,173
vas_top          14,000        40,123        3,500 with SRAM 8,802 with SRAM
Placed, in all   113,000       178,986
================ ============= ============= =============== ===============

The bank comes out at 29,558 cells, 48% over its estimate of 20,000, before
clock tree and repair buffers.  Of its 7,091 flip-flops, 5,120 hold the slot
state (256 slots of 20 bits).  DFFHQN has only an inverted output, so the bank
also holds 8,167 inverters.  A single trial with SLOTS at 192, the least that
the plan accepts, gave 24,682 cells, still 23% over the estimate, and put the
division by 48 sets on the tag path.  At 52% utilization the bank's cells and
SRAMs need about 15,000 um2 against the planned 11,400 (88 x 130 um), and
vas_park about 10,300 um2 against 8,300, before clock tree and repair.

vas_top is almost three times its estimate.  Its return queues alone hold
9,628 flip-flops (four banks, eight entries of 256 data bits and their tag),
where the plan counted about 3,400 for all queues.  The specification plans
28,000 cells for the top and lets the synthesized netlist hold 1.5 times that,
42,000 without buffers and ties.  The first netlist is at 96% of that
ceiling, so little growth of the top's logic is left before the size check
fails.  The partitions stay well inside theirs (60,000 and 57,000).

Timing
------

Every level meets 1176 ps at SS by the estimate, with 1 to 9 ps to spare on
top of the extra 5% derate, which is worth about 55 ps on a full-cycle path.
These are the worst paths by the ideal-clock timing, one line for each group
of registers:

======== ========================================= ================================================= =======
Level    Start                                     End                                               Slack
======== ========================================= ================================================= =======
vas_bank ``forward_way``                           ``u_entries.key``, ``set``, ``way``, ``has_slot`` +146 ps
vas_bank ``forward_way``                           ``u_entries.state``                               +148 ps
vas_bank ``attr_pending``                          ``u_record_pool.count``                           +161 ps
vas_bank port ``attr_valid``                       ``attr_entry_q``                                  +168 ps
vas_bank ``u_input.req_ready``                     port ``req_ready``                                +169 ps
vas_park ``u_intake.g_bank[*].u_queue.held_valid`` ``u_store.g_parity[*].u_sram`` (chip enable)      +39 ps
vas_park ``u_intake.g_bank[*].u_queue.held_valid`` ``u_intake.g_bank[*].u_queue.count``              +39 ps
vas_park ``u_intake.g_bank[*].u_queue.held_valid`` ``u_intake.tail``                                 +40 ps
vas_park ``u_free.g_parity[*].bitmap``             ``u_free.g_parity[*].bitmap``                     +60 ps
vas_park ``u_intake.g_bank[*].u_queue.held_valid`` ``u_free.g_parity[*].spare_index``                +62 ps
vas_top  ``g_req_queue[*].u_req_queue.pointer``    ``g_req_queue[*].u_req_queue.occupied``           -5 ps
vas_top  ``g_ref_port[*].u_ref_port.input_data``   ``g_req_queue[*].u_req_queue.occupied``           +5 ps
vas_top  ``g_ref_port[*].u_ref_port.input_data``   ``g_req_queue[*].u_req_queue.g_item[*].item``     +15 ps
vas_top  ``g_req_queue[*].u_req_queue.pointer``    ``g_req_queue[*].u_req_queue.g_item[*].item``     +19 ps
vas_top  ``g_ref_port[*].u_ref_port.accepted``     ``u_regs.refs``                                   +28 ps
======== ========================================= ================================================= =======

The estimate, which counts the wires of a rough placement and the fan-out,
ranks other paths first:

======== ========================================= ============================================= ========
Level    Start                                     End                                           Slack
======== ========================================= ============================================= ========
vas_bank ``retire_seq_q[1]``                       ``check_retired_now``                         +1.4 ps
vas_bank ``compare_set[5]``                        ``check_newer[0]``                            +3.1 ps
vas_park ``u_intake.g_bank[3].u_queue.held_valid`` ``u_free.g_parity[0].head_index[0]``          +9.1 ps
vas_park ``u_intake.g_bank[3].u_queue.held_valid`` ``u_free.g_parity[0].spare_index[3]``         +10.6 ps
vas_top  ``u_bank3/req_ready``                     ``g_req_queue[3].u_req_queue.occupied[5]``    +4.0 ps
vas_top  ``g_ret_port[3].u_ret_port.second_valid`` ``g_ret_port[3].u_ret_port.output_item[119]`` +4.0 ps
======== ========================================= ============================================= ========

Three of these put 850 MHz at risk in the RTL itself:

* vas_top, ``vas_top_req_queue``: the bank's ``req_ready`` feeds the queue's
  room, accept, count and occupancy logic, 825 ps of gates before a register.
  The estimate takes the black box's output at 238 ps.  The bank's own budget
  lets it leave at 261 ps, and the route from banks 1 and 3 to the west strip
  comes on top, so the path needs about 1,086 ps plus that route, where about
  1,120 ps are there after uncertainty and setup.  It misses once the route
  takes more than about 35 ps.  Either ``req_ready`` is registered at the top
  before the queue uses it, with the bank raising it a cycle earlier (a third
  input entry), or the request link is credited as the return link is.
* vas_top, the same queue drives ``req_key``, ``req_rtag`` and the other
  request pins from its bypass and head select, with no register on the top's
  side.  They reach the partition pins at about 540 ps before wires (OpenSTA,
  ideal clocks), which leaves about 340 ps of the bank's 880 ps budget for
  the channel route to banks 1 and 3.
* vas_bank, the retire check: ``retire_seq_q`` drives the stamp compare of
  all 256 slots (471 loads behind two INVx6) and then a chain of full adders
  that tests whether the reference's sequence lies within 128 of the retire
  pointer.  Copies of ``retire_seq_q`` per group of slots, and a bound
  computed a cycle earlier, would take both off the check stage.

The bank's one-cycle check stage (``compare_set`` and ``forward_way`` into
``check_newer`` and ``u_entries``) and vas_park's path from the park queues'
heads into the record store and the free-record finder meet with 3 to 10 ps,
as planned for the critical stages, but with nothing to spare beyond the
derate.

Checks
------

``make eq-bank`` proved the bank's netlist equal to its RTL (mode replace,
``scan_en`` held at 0, the six SRAMs compared at their pins)::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
   mode replace, with registers free (not paired one to one), assuming inputs
   held at constants: scan_en=0 ... boxes, compared at their pins alone: 6

The same job on a copy of the netlist with one XNOR2 replaced by an XOR2 ended
``NOT-EQUIVALENT (exit 1)``.

The constraints of every level passed sign-off's early checks (lock, sdc,
constrained and exceptions, both modes) on these netlists.  The partitions
ran with their configurations in ``signoff/``.  The top ran with a scratch
configuration outside the repository, because ``signoff/vas_top.toml`` names
the partitions' abstracts, which only the layout writes.  There the partitions
had no timing views, so paths into and out of them were not judged, and the
functional mode's false paths on the scan ports matched no path, since no
chain is stitched yet.

Not run: equivalence of vas_park and vas_top, hold (synthesis times setup
only), the shift mode in synthesis, timing of the top against the partitions'
views, and anything after synthesis.  ``make lint`` fails on six unused-signal
warnings in the RTL (the unstitched scan inputs, ``reg_addr[1:0]``, parts of
the park record and of ``mix_key``).
