Manakin-TRU interface
=====================

Manakin-TRU sits between the coherent mesh of a compute die and the die-to-die
adapter of one link.
It accepts read, writeback and snoop-response headers from the mesh, gives each
read a link tag, and packs headers into 256-bit flits for the adapter.
Read data returns from the adapter as half-line beats in any order, each tagged
on the receive sideband.
The unit reassembles the beats into 64-byte lines and releases every line to the
mesh, ordered-class reads in request order and other reads in any order.
Snoops received from the link are forwarded to the mesh, after the lines that
they must not overtake.

All ports except the AXI4-Lite ports are on clk_core.
Every input is sampled and every output is driven by a register next to its pin,
except pl_trdy, which advances the transmit register in the same cycle.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - clk_core
     - in
     - core clock, 943 ps
   * - clk_cfg
     - in
     - configuration clock, clk_core divided by two outside the block, rising
       edges aligned with clk_core
   * - rst_core_n
     - in
     - asynchronous active-low core reset, deasserted inside through a
       two-flop synchronizer
   * - rst_cfg_n
     - in
     - asynchronous active-low configuration reset, synchronized to clk_cfg

Both resets are asserted together at power-up.
From the second rising edge of clk_core at which rst_core_n is low until the
reset ends, lp_valid, fab_rdata_valid, fab_out_valid and the credit outputs are
low and lp_state_req is 0.
After rst_core_n is deasserted, the fourth rising edge of clk_core is the last
one in reset, and every core input is sampled from the fifth on.
After rst_cfg_n is deasserted, the second rising edge of clk_cfg is the last one
in reset, and the AXI4-Lite inputs are sampled from the third on.
No port accepts a transfer before then.

Fabric inbound
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - fab_req_valid
     - in
     - a request header is present
   * - fab_req_hdr[63:0]
     - in
     - request header
   * - fab_req_credit[2:0]
     - out
     - one credit returned per pulse; bit 0 ordered reads, bit 1 other reads,
       bit 2 writebacks
   * - fab_srsp_valid
     - in
     - a snoop response header is present
   * - fab_srsp_hdr[63:0]
     - in
     - snoop response header
   * - fab_srsp_credit
     - out
     - one snoop response credit returned per pulse

Each request class has its own credit pool.
The mesh sends a header of a class only while it holds a credit of that class,
and one header uses one credit.
After every core reset the mesh holds no credits.
When the link first becomes active after a core reset, the unit grants its
initial credits, one credit per cycle on each credit output, until it has
granted the sizes below.

.. list-table::
   :header-rows: 1

   * - Class
     - Code
     - Initial credits
     - A credit is returned when
   * - ordered read
     - 0
     - 32
     - the read leaves its queue for the link
   * - other read
     - 1
     - 64
     - the read leaves its queue for the link
   * - writeback
     - 2
     - 32
     - the writeback's completion arrives on pl_wbc
   * - snoop response
     - (fab_srsp)
     - 64
     - the response leaves its queue for the link

A request header with class code 3, or one that arrives when its queue or the
writeback table is full, is dropped and sets ERRORS.FAB_REQ.
A snoop response that arrives when its queue is full is dropped and sets
ERRORS.FAB_SRSP.
A header sent without a credit is seen only in this way.

Fabric header format (fab_req_hdr, fab_srsp_hdr, fab_out_hdr):

.. list-table::
   :header-rows: 1

   * - Bits
     - fab_req_hdr
     - fab_srsp_hdr
     - fab_out_hdr
   * - [63:62]
     - class
     - response code (passed through)
     - snoop type (passed through)
   * - [61:36]
     - requester ID
     - [43:36] snoop ID, [61:44] reserved
     - [43:36] snoop ID, [61:44] zero
   * - [35:34]
     - reserved
     - reserved
     - zero
   * - [33:0]
     - line address (physical address [39:6])
     - line address
     - line address

Reserved bits are ignored. The partial line address is line address [11:0].

Fabric outbound
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - fab_out_valid
     - out
     - a snoop header is sent to the mesh
   * - fab_out_hdr[63:0]
     - out
     - snoop header
   * - fab_out_credit
     - in
     - one fab_out credit returned per pulse
   * - fab_rdata_valid
     - out
     - a read data beat is sent
   * - fab_rdata[255:0]
     - out
     - half a line, bytes 0 to 31 for half 0 and 32 to 63 for half 1
   * - fab_rdata_id[25:0]
     - out
     - requester ID of the read
   * - fab_rdata_half
     - out
     - which half of the line this beat carries
   * - fab_rdata_credit
     - in
     - one fab_rdata beat credit returned per pulse

The unit holds no fab_out or fab_rdata credit after a core reset.
The mesh grants them by pulses at any time after the reset, up to 31 of each;
a grant beyond 31 outstanding credits is ignored and sets ERRORS.FAB_CREDIT.

Each released line takes two consecutive cycles of fab_rdata and two credits,
one beat for each half, with the same fab_rdata_id.
A line starts only while the unit holds at least two fab_rdata credits.
Either half can come first.
At most one line starts every two cycles.
Lines of ordered reads leave in the order in which their requests were
accepted on fab_req.
Other lines leave in any order; the unit takes the banks in turn.
After the last beat of an other line is on pl_data, at most 65 other lines of
its bank, and at most 517 lines in all plus one for every later cycle in which
pl_data carries a beat for the same bank and half as the beat of the cycle
before, start on fab_rdata before it.
Two such beats in a row keep their bank's lines back for one pick, because a
line's reads would meet their writes in either half order.

Link transmit
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - lp_valid
     - out
     - a flit is offered
   * - lp_data[255:0]
     - out
     - flit of four 64-bit slots, slot 0 in [63:0]
   * - pl_trdy
     - in
     - the adapter takes the flit

A flit transfers in a cycle in which lp_valid and pl_trdy are both high.
While lp_valid is high and pl_trdy low, lp_valid and lp_data hold.
pl_trdy may change in any cycle and is not required to wait for lp_valid.
The unit sends a flit whenever it has at least one header that may go, so with
both fabric channels offering a header every cycle and enough credits it sends
one flit every cycle.
Slots fill from slot 0. Unused slots are all zero, and a flit with every slot
empty is never sent.
Headers leave the unit in slot order, and within a flit a lower slot is earlier.

Link slot format (lp_data and header flits on pl_data):

.. list-table::
   :header-rows: 1

   * - Kind [63:61]
     - Meaning
     - Field [60:34]
     - Line [33:0]
   * - 0
     - empty slot
     - zero
     - zero
   * - 1
     - ordered read
     - [41:34] tag
     - line address
   * - 2
     - other read
     - [41:34] tag
     - line address
   * - 3
     - writeback
     - [38:34] writeback ID
     - line address
   * - 4
     - snoop response
     - [43:42] response code, [41:34] snoop ID
     - line address
   * - 5
     - credit grant from the unit (snoop credits)
     - [38:34] count, 1 to 16
     - zero
   * - 6
     - snoop from the remote
     - [43:42] snoop type, [41:34] snoop ID
     - line address

Field bits that a kind does not use are zero when sent and ignored when
received.

Tags are {bank[1:0], index[5:0]}. Only indices below TAGS_PER_BANK, and below
the TAG_LIMIT register, are used.
The unit allocates from any one bank at most once every two cycles and
otherwise spreads tags over the banks in turn.
A tag can be allocated again at most six cycles after its line's last beat has
left fab_rdata.
So if a read is waiting for a tag, the read that takes it appears on lp_data
at most 6 + L - 1 cycles after that beat, where L is the cycles from fab_req to
lp_data of a read in an idle unit.

A read leaves its queue when all of these hold: the link is active, its class
is enabled, the remote credit count of its class is above zero, a tag is free,
no writeback to the same line that was sampled at the pins before the read is
still unsent, an ordered read also has a free order queue entry (an entry of
the 64-entry order queue frees when its line is picked, six cycles before the
line's first beat is on fab_rdata), and the transmit FIFO has room.
A writeback leaves when the link is active, writebacks are enabled and the
remote writeback credit count is above zero.
A snoop response leaves when the link is active, its remote credit count is
above zero, and no writeback to the same line that was sampled at the pins
before the response is still unsent.
Within each class headers leave in arrival order.
Between classes the order is free, except for the writeback rule above.
A writeback is in the writeback table from the cycle after it is sampled at
the pins, so a read or snoop response sampled in a later cycle waits for it.
For a writeback and a snoop response sampled in the same cycle the order is
free.
A writeback sampled after a read or snoop response to its line never holds
that header back, however long the header waits in its queue, and the two may
reach the link in either order.
A writeback and a later read or snoop response to its line are never in the
same flit.

The remote must apply a writeback received on the link before a read or snoop
response to the same line that is received after it.

Link receive
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - pl_valid
     - in
     - a flit is received; there is no backpressure
   * - pl_data[255:0]
     - in
     - a data beat, or a header flit of four slots
   * - pl_beat
     - in
     - 1 for a data beat, 0 for a header flit
   * - pl_tag[7:0]
     - in
     - tag of a data beat
   * - pl_half
     - in
     - half of a data beat
   * - pl_crd_valid
     - in
     - a remote credit return is present, independent of pl_valid
   * - pl_crd_class[1:0]
     - in
     - 0 ordered read, 1 other read, 2 writeback, 3 snoop response
   * - pl_crd_count[2:0]
     - in
     - number of credits returned, 0 to 7
   * - pl_wbc_valid
     - in
     - a writeback completion is present, independent of pl_valid
   * - pl_wbc_id[4:0]
     - in
     - writeback ID of the completion

The remote grants its credits on pl_crd_* after the link becomes active and
returns one for each header that it has taken from its buffers.
A writeback's credit is returned when the remote takes its header from the
buffer, not at its completion, even while the remote holds the writeback.
Otherwise a snoop response waiting for a writeback to its line can deadlock
(Protocol models).
The unit counts each class up to the class's CREDIT_LIMIT register.
A return that would take a count above its limit saturates the count and sets
ERRORS.REMOTE_CREDIT.

A data beat is accepted when its tag is allocated and that half of the line
has not yet been received.
Otherwise it is dropped and counted (DROP_UNALLOCATED or DROP_DUPLICATE).
A beat for a tag sent from two cycles before its line's first beat on
fab_rdata to six cycles after its last beat is counted in either counter; only
their sum is fixed there.
A second beat for a half never replaces the first, and no beat changes a line
that is being released.
A line is complete when both halves have been received.
The remote must not send a beat for a tag earlier than one cycle after the
flit carrying its read left lp_data.

In a header flit, slots of kind 6 are snoops and slots of kind 0 are empty.
A slot of any other kind is dropped and sets ERRORS.BAD_HEADER.
Snoops are forwarded to fab_out in the order received (slot 0 first within a
flit), one for each fab_out credit.
The unit grants the remote 16 snoop credits when the link becomes active, in a
credit grant slot, which is on lp_data six cycles after the first active cycle,
later only while pl_trdy holds flits back. It returns one for each snoop forwarded to fab_out.
The snoop queue holds 16 snoops.
A snoop that arrives when the snoop queue is full is dropped and sets
ERRORS.SNOOP_OVERFLOW.
A snoop sent without a credit is seen only in this way.

A snoop is forwarded only after every line that was complete and not yet
released when the snoop was received, and whose partial line address equals
the snoop's, has had its last beat on fab_rdata in an earlier cycle.
The partial address can only delay a snoop.
A line that completes after its snoop was received can delay the snoop too,
and the snoop is still forwarded once.
To keep the ordered class free of deadlock, ordered reads are restricted to
requests that the remote can complete without a snoop response from this die.

Link state
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - lp_state_req[3:0]
     - out
     - 0 requests reset, 1 requests active
   * - pl_state_sts[3:0]
     - in
     - 1 means active; any other value means not active

During a core reset lp_state_req is 0.
While the link is not active and not stopped, lp_state_req follows the core's
copy of CTRL.LINK_EN one cycle later, first at the fifth rising edge of
clk_core after rst_core_n is deasserted.
The link is active from the first cycle in which lp_state_req is 1 on its pins
and pl_state_sts was 1 on its pins in the cycle before, and inputs on the pins
in that cycle are the first taken.
While the link is not active, received flits and sideband returns are dropped
(flits counted in DROP_LINK_DOWN), lp_valid stays low and no fabric credit is
returned.
Requests already accepted from the mesh stay queued.

If pl_state_sts leaves 1 while the link is active, the unit sets
ERRORS.LINK_DROP, drives lp_state_req to 0 within four cycles and stops until
the next core reset.
It then sends no flit, drops received flits and sideband returns, returns no
fabric credit, and starts no line on fab_rdata and no snoop on fab_out.
A line whose first beat has left still sends its second.
Headers that the mesh sends on credits it already holds are accepted and stay
queued.
CTRL.LINK_EN is read only while the link is not active, so clearing it does
not take the link down.

A core reset is also a link reset.
Both ends drop their tags and credits, and the mesh must clear its fab_*
credit state while rst_core_n is asserted.
A configuration reset alone holds the AXI4-Lite ready outputs low, returns the
registers to their reset values, and changes nothing in the core's traffic,
because the core works from its own copies of the settings.
The copies are loaded from the registers in every cycle in which the core is in
reset or the link is not active.

Configuration
-------------

The AXI4-Lite slave has a 12-bit address and 32-bit data, on clk_cfg.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
   * - axi_awvalid, axi_awaddr[11:0], axi_wvalid, axi_wdata[31:0],
       axi_wstrb[3:0], axi_bready, axi_arvalid, axi_araddr[11:0], axi_rready
     - in
   * - axi_awready, axi_wready, axi_bvalid, axi_bresp[1:0], axi_arready,
       axi_rvalid, axi_rdata[31:0], axi_rresp[1:0]
     - out

Write address and write data are accepted independently and the write is
performed once both are held.
One write and one read can be outstanding.
Byte strobes apply to writable fields.
Address bits [1:0] are ignored, and register bits outside the listed fields
read as 0.
An address outside the map answers SLVERR (2), reads return 0 there, and
writes there change nothing. Every other access answers OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - INFO
     - RO
     - TAGS_PER_BANK
     - [7:0] tags per bank built
   * - 0x004
     - CTRL
     - RW
     - 0xF
     - [0] LINK_EN, [1] ORDERED_EN, [2] OTHER_EN, [3] WRITEBACK_EN
   * - 0x008
     - TAG_LIMIT
     - RW
     - TAGS_PER_BANK
     - [6:0] highest usable index plus one, in every bank
   * - 0x010
     - CREDIT_LIMIT_ORDERED
     - RW
     - 32
     - [5:0] most remote ordered-read credits counted
   * - 0x014
     - CREDIT_LIMIT_OTHER
     - RW
     - 32
     - [5:0]
   * - 0x018
     - CREDIT_LIMIT_WRITEBACK
     - RW
     - 32
     - [5:0]
   * - 0x01C
     - CREDIT_LIMIT_SNOOP_RESPONSE
     - RW
     - 32
     - [5:0]
   * - 0x020
     - STATUS
     - RO
     - 0
     - [0] link active, [1] link stopped by an error
   * - 0x024
     - ERRORS
     - RW1C
     - 0
     - sticky flags, below
   * - 0x030
     - DROP_UNALLOCATED
     - RO
     - 0
     - [15:0] beats dropped for a free tag, saturating
   * - 0x034
     - DROP_DUPLICATE
     - RO
     - 0
     - [15:0] beats dropped for a half already received, saturating
   * - 0x038
     - DROP_LINK_DOWN
     - RO
     - 0
     - [15:0] flits dropped while the link was not active, saturating
   * - 0x03C
     - LINES_RELEASED
     - RO
     - 0
     - [31:0] lines released on fab_rdata, wrapping

ERRORS bits: [0] LINK_DROP, [1] REMOTE_CREDIT, [2] FAB_REQ, [3] FAB_SRSP,
[4] SNOOP_OVERFLOW, [5] BAD_HEADER, [6] COMPLETION (a pl_wbc ID that names no
sent writeback, where a writeback counts as sent once its header is packed into
a flit, before that flit leaves lp_data; the entry is left as it was),
[7] FAB_CREDIT.
A write of 1 clears a flag set by an event on the pins eight or more clk_core
cycles before the cycle of the write's last handshake (address or data), and
never one set by an event in or after that cycle.
Between the two the flag may be either.

The core reads CTRL, TAG_LIMIT and the credit limits through its copies, so a
write to them takes effect only while the core is in reset or the link is not
active.
A write whose last handshake is two to five clk_core cycles before the first
active cycle (Link state) may or may not be in the copies; an earlier write is,
and a later one is not.
In particular a class cannot be disabled under traffic.

INFO, STATUS, ERRORS and the counters belong to the core and are reset by a
core reset. CTRL, TAG_LIMIT and the credit limits belong to the configuration
domain and are reset by a configuration reset.
A write of ones to ERRORS that is performed in the clk_cfg cycle in which
rst_cfg_n is asserted still clears those bits.
A TAG_LIMIT above TAGS_PER_BANK acts as TAGS_PER_BANK, and a TAG_LIMIT of 0
leaves no tags, so reads wait.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - scan_en
     - in
     - shift enable, 0 in functional mode
   * - test_mode
     - in
     - 1 in scan modes; bypasses the reset synchronizers
   * - scan_in[23:0]
     - in
     - scan chain inputs
   * - scan_out[23:0]
     - out
     - scan chain outputs

Chains [3:0] run through T, [4b+7:4b+4] through bank b, and [23:20] through the
top's own registers.
