Partition interfaces and pipeline timing
========================================

The top instantiates one tru_tx (u_tx) and four tru_bank (u_bank0 to u_bank3).
Every partition port is registered at the partition edge, on the side that the
floorplan gives it.
All partition signals are on clk_core.
Cycle numbers below count register stages; "held in cycle k" means the register
output carries the value during cycle k.

Common ports
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - clk_core
     - in
     - core clock
   * - rst_n
     - in
     - synchronous active-low reset from the top's synchronizer; registered
       once at the partition edge before use
   * - scan_en, test_mode
     - in
     - held at 0 in functional mode
   * - scan_in[3:0]
     - in
     - four scan chains; unread in the RTL
   * - scan_out[3:0]
     - out
     - tied to 0 in the RTL, driven by the chains after scan stitching

tru_tx
------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - fab_req_valid, fab_req_hdr[63:0]
     - in
     - top pins, registered at T's north edge
   * - fab_req_credit[2:0]
     - out
     - top pins; one credit per pulse, bit = class
   * - fab_srsp_valid, fab_srsp_hdr[63:0]
     - in
     - top pins
   * - fab_srsp_credit
     - out
     - top pin
   * - lp_valid, lp_data[255:0]
     - out
     - top pins, driven by the output FIFO head register
   * - pl_trdy
     - in
     - top pin, used unregistered to advance the output FIFO head
   * - link_active
     - in
     - 1 while the link is active and no link error is flagged
   * - cfg_class_enable[2:0]
     - in
     - core copies: bit 0 ordered reads, 1 other reads, 2 writebacks
   * - cfg_tag_limit[6:0]
     - in
     - core copy: index limit per bank (indices at or above it are never
       allocated; values above TAGS_PER_BANK act as TAGS_PER_BANK)
   * - cfg_credit_limit[23:0]
     - in
     - core copies, 6 bits a class: [5:0] ordered, [11:6] other,
       [17:12] writeback, [23:18] snoop response
   * - credit_valid, credit_class[1:0], credit_count[2:0]
     - in
     - remote credit return, from pl_crd_* through the top
   * - completion_valid, completion_id[4:0]
     - in
     - writeback completion, from pl_wbc_* through the top
   * - tag_return_valid, tag_return[7:0]
     - in
     - a released tag
   * - order_credit
     - in
     - one pulse for each order queue pop
   * - snoop_credit_valid, snoop_credit_count[4:0]
     - in
     - snoop credits for T to grant the remote in a credit header
   * - notice_valid, notice_tag[7:0], notice_requester[25:0],
       notice_class[1:0], notice_partial[11:0]
     - out
     - allocation notice of a read that has taken a tag
   * - error_remote_credit, error_fab_req, error_fab_srsp,
       error_completion
     - out
     - one-cycle pulses for the top's sticky error register

tru_bank
--------

The top decodes the bank from tag[7:6] and drives each bank's valid bits
separately. Data and index buses are shared.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - notice_valid, notice_index[5:0], notice_requester[25:0],
       notice_class[1:0], notice_partial[11:0]
     - in
     - allocation notice for this bank (north edge)
   * - beat_valid, beat_index[5:0], beat_half, beat_data[255:0]
     - in
     - received beat for this bank (south edge)
   * - search_valid, search_partial[11:0]
     - in
     - snoop search (south edge, behind the beats)
   * - release_valid, release_index[5:0], release_first_half
     - in
     - release command (north edge)
   * - rdata_valid, rdata[255:0], rdata_half, rdata_requester[25:0]
     - out
     - released beat (north edge)
   * - offer_valid, offer_index[5:0]
     - out
     - a completed unordered line that is not being released
   * - offer_next_valid, offer_next_index[5:0]
     - out
     - the next such line after the offered one
   * - done_valid, done_index[5:0]
     - out
     - an ordered line has just completed
   * - snoop_hold
     - out
     - some line recorded at the last search is still unreleased
   * - drop_unallocated, drop_duplicate
     - out
     - one-cycle pulses, a beat was dropped

Beat write path
---------------

A beat sent on pl_data in cycle c-1 is held in the top's pin register in
cycle c, passes two south band registers (c+1 and c+2) and is held in the
bank's beat input register in cycle c+3.
In that cycle the bank decides whether to accept it (the tag is open to beats,
as described under Allocation notice, and the half has not been received) and
sets its flags, which read as set from cycle c+4.
An accepted beat is held in the bank's write register in cycle c+4 and is
written into the SRAM of its half at the end of cycle c+4.
A dropped beat writes nothing.
The write latency from the pin register to the SRAM is therefore four cycles.

Release read path
-----------------

The scheduler picks a line in cycle d.
Its command is held in the top's release register in cycle d+1 and in the
bank's release input register in cycle d+2 (bank cycle R0).
The first half is read at the end of R0, together with the 64x28 entry, and
the second half at the end of R0+1.
The bank output register holds the first half in R0+2 and the second in R0+3.
The top's tree stage holds them in R0+3 and R0+4, and the fab_rdata register
in R0+4 and R0+5 (cycles d+6 and d+7).
The read latency from the pick to the SRAM is two cycles, two less than the
write latency, so the writes that can meet the reads of a pick in cycle d come
from beats held in the second and first band registers in cycle d. The
scheduler reads both, and chooses the half order so that neither read meets a
write to the same SRAM, or picks another line.

The order queue head and the banks' offers take turns while both are ready,
and the banks take turns from a pointer that passes a bank when its offer is
picked.
When writes in flight block the line whose turn it is, another line may go,
and neither turn moves.

A bank offers one line until its release command is in R0, and then the next
complete other line after it in index order.
Beside it the bank offers the second candidate, the next complete other line
after the offered one, with the index order wrapping.
The scheduler masks its picks of the last three cycles, so the offered line
is masked from its pick until the offer registers move on, and the bank's
second candidate goes in its place while it is.
So one bank alone can give a line every two cycles.
A released line stops being offered from R0.
It stays held for snoops, and its tag stays allocated in the bank, until the
end of R0+5, the cycle in which its last beat is in the fab_rdata register.

Tag return
----------

The cycle in which a line's last beat is in the fab_rdata register is cycle 0.
The top's tag return register holds the tag in cycle 1 and T's input register
in cycle 2. The free map shows the tag in cycle 3 and T can allocate it in
cycle 4, so the notice of the next read of the tag is in T's notice register in
cycle 5 at the earliest.

Allocation notice
-----------------

T's notice register holds a notice in cycle n, and the read's flit is in the
transmit FIFO's input register in the same cycle, so the flit is on lp_data in
n+1 at the earliest.
The top's notice register holds the notice in n+1, where an ordered read is
also pushed into the order queue, and the bank's notice input register in n+2.
The bank loads the tag's class and partial address at the end of n+2 and
writes the requester and class into the 64x28 in the first cycle without a
release read, holding at most two notices in its buffer.
T allocates from any one bank at most once every two cycles, so the buffer
never overflows.

The notice passes three more bank registers, and the tag is open to beats
from n+6.
The remote sends the read's first beat in n+2 at the earliest, and that beat is
in the bank's beat input register in n+6, so it is accepted.
A beat in the beat input register before n+6 was sent in n+1 or earlier.
With n at least 5 (Tag return), every beat sent up to six cycles after the
last beat of the tag's previous line is dropped, also when the tag is
allocated again at once.

Snoop search
------------

A snoop held in the pin register in cycle c is held in the first south band
register in c+1 and written into the top's snoop queue, where it can be read
from c+2.
The search register holds the head snoop's partial address at the earliest in
c+3, and the bank's search input register (bank cycle S0) at the earliest in
c+4.
Beats held in the pin register in cycle c-1 or earlier set their flags by the
end of c+2, so the search sees them.
At the end of S0 the bank records every line that is completed, still held and
has the searched partial address.
A recorded line is forgotten once it is no longer held.
The bank's snoop_hold register is the OR of the recorded lines that are still
held, and reaches the top's input register in S0+3.
The top forwards the snoop to fab_out once every bank's snoop_hold reads 0 from
S0+3 on, and only then starts the next search.

Configuration unit of the top
-----------------------------

tru_config holds the AXI4-Lite slave and the registers of the configuration
domain, the core's copies of the settings, and the core-domain status, sticky
errors and counters. The top instantiates it once at its west end.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - clk_cfg, cfg_rst_n
     - in
     - configuration clock and its synchronized reset (synchronous use)
   * - clk_core, core_rst_n
     - in
     - core clock and its synchronized reset (synchronous use)
   * - scan_en
     - in
     - clock gate test enable
   * - axi_*
     - in/out
     - the AXI4-Lite ports of the top, as in the interface specification
   * - link_active, link_error
     - in
     - core domain; copies load while core_rst_n is low or link_active is 0
   * - copy_link_enable, copy_class_enable[2:0], copy_tag_limit[6:0],
       copy_credit_limit[23:0]
     - out
     - core-domain copies of CTRL, TAG_LIMIT and the four credit limits
       (6 bits each: ordered, other, writeback, snoop response)
   * - error_set[7:0]
     - in
     - core domain, one-cycle pulses that set the ERRORS bits
   * - drop_unallocated, drop_duplicate, drop_link_down, line_released
     - in
     - core domain, one-cycle pulses that count
