Protocol models
===============

We check the ordering rules of the unit with two Murphi models, run by rumur.
formal/messages.m holds the messages between the mesh, the unit and the remote
die. formal/release.m holds the release pipeline of the banks and the top, with
one rule firing per clock cycle.
In the message model a message that its receiver does not expect is an error,
so every assertion there is also a check of the message set.

``make model`` builds and runs the message model and both configurations of
the pipeline model, each on four threads.
``make -C formal faults`` runs a model once for every broken rule listed in
formal/faults and passes only when each run fails with the expected message.
It keeps the rules fired in build/formal/faults/MODEL-NAME.trace, and these
traces are the counterexamples below.
Cover statements in both models name situations that must be reached, and a
cover that is never reached fails the run.

Results
-------

The figures below come from ``make -C formal messages release release-wide``,
which runs each model on four threads as ``make model`` does.
The machine was shared, with a load average of about 18 on its 15 cores.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time on four threads
     - Result
   * - messages
     - 5,372,130
     - 30,119,696
     - 206 s
     - no error, every cover reached
   * - release
     - 6,145,526
     - 17,789,978
     - 184 s
     - no error, every cover reached
   * - release, wide bank
     - 2,045,833
     - 5,297,965
     - 57 s
     - no error, every cover reached

Nearly three quarters of the message model's time is rumur's liveness pass,
which follows the search and runs mostly on one thread.
The eleven broken rules of the pipeline model fail as expected in
``make -C formal faults ONLY=release``.
Each runs on four threads except second-keeps-r0, which runs on one so that
its saved trace is the shortest (18 cycles, 5,046,999 states, 511 s).
The longest counterexample is that of mask-until-next-pick (33 cycles, found
after 10,016,717 states in 267 s).
held-only fails because a cover is never reached, so it leaves no trace.

Message model
-------------

The model has three agents.
The mesh sends ordered reads, other reads and writebacks against per-class
fab_req credits, and answers every snoop that reaches fab_out with a snoop
response.
The unit is partition T, the banks and the top taken together, with T's class
queues, the writeback table, the tag free map, the remote credit counts, the
per-tag line state, the order queue, the snoop queue and the snoop search.
The remote die takes headers from the link in order, answers reads with two
half-line beats in either order, sends snoops against the snoop credits that
the unit grants, and completes writebacks on the sideband.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - Tags
     - 2
   * - Lines
     - 2, with one partial address
   * - Requesters
     - 2
   * - Writeback table entries and writeback credits
     - 2
   * - Snoop queue and remote snoop credits
     - 2
   * - Snoop response queue and credits
     - 2
   * - Ordered and other read queues and credits
     - 1 each
   * - Remote credits of each class
     - 1
   * - Core resets or link drops in one run
     - 0 or 1 (two start states)

The rules follow the interface specification (Link transmit, Link receive and
Link state).
A read leaves its queue with a remote credit and a free tag, while no
writeback to its line that was accepted before it is unsent, and its header goes
straight into the transmit order.
A writeback leaves its queue with its credit for the packer's stage register
and counts as sent when it enters the transmit order.
A snoop response leaves its queue with its credit while no writeback to its
line that was accepted before it is unsent. A writeback accepted later never
holds it.
Snoops are searched one at a time, every complete and held line with the
snoop's partial address is recorded, and the snoop is forwarded once every
recorded line has had its last beat on fab_rdata.
The top picks the order queue head when it is complete, or any complete other
line, in either order.
A core reset clears both ends, and the link returns with fresh credits.
A link drop stops everything until the core reset.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Tag ownership
     - An allocation finds its tag free in the bank, and the remote never
       receives a read for a tag that it still holds.
   * - Table ownership
     - A writeback is accepted only into an entry that no writeback holds
       between acceptance and completion.
   * - Data
     - Every beat goes into the line of the read that the remote sent it for,
       no beat reaches a line that is being released, and every released half
       was received for that read.
   * - Ordered release
     - The first beat of every ordered line belongs to the oldest unreleased
       ordered read.
   * - Writeback before snoop response
     - A snoop response that reaches the remote finds there every writeback to
       its line that the mesh sent before it.
   * - Writeback before read
     - The same holds for reads.
   * - Snoop after line
     - A snoop reaches fab_out only after the last beat of every line of its
       address that was complete and unreleased when the snoop was received.
   * - Deadlock
     - From every state a state without an outstanding read can be reached
       (a rumur liveness property). A run may spend its one reset, so the
       states after a reset are checked as well.
   * - Credits and queues
     - No credit count passes its grant, no queue overflows, and every
       writeback credit has a free table entry.

Release pipeline model
----------------------

The model follows Partition interfaces and pipeline timing cycle by cycle,
with only the stalls and bypasses stated there.
A beat in the pin register in cycle c passes the two south band registers, is
accepted in the bank's input register in c+3 (flags set from c+4) and written
from the write register at the end of c+4.
The bank's two offer registers and its done register are followed by one
input register in the top, so the scheduler sees a line two cycles after its
flags.
A bank offers two of its complete other lines that are not being released.
The held offer is the first of them in index order from the index already on
offer, wrapping round, so it stays on a line until that line's release is in
R0.
The second candidate is the next of them after the held offer in the same
order.
The scheduler picks in cycle d, never in the cycle after a pick, the order
queue head when its done flag is set or a line of any bank.
A bank's line is its held offer, or its second candidate while the held offer
is masked.
The scheduler chooses the half order from the two band registers so that
neither read (end of d+2 and end of d+3) meets a write, and passes over a line
when both orders collide.
The line stops being offered from R0 = d+2, its beats are in the fab_rdata
register in d+6 and d+7, and it is cleared at the end of R0+5.
The top masks its last pick in both candidates from d+1 to d+3.
A notice is in T's notice register in n, in the top's in n+1 (where an ordered
read enters the order queue) and in the bank's input register in n+2, and
waits in the two-entry buffer for a cycle without a release read of the
64x28.
The read's flit is on lp_data in n+1 at the earliest, and the bank takes beats
for the tag from n+6, after three more registers.
A snoop in the pin register in c enters the snoop queue from the first band
register, the search register loads at the earliest in c+3 and the bank's
search input register (S0) holds it in c+4.
The bank records at the end of S0, snoop_hold follows in S0+2 and the top's
input register in S0+3, and the top forwards once every hold reads 0 from S0+3
on.
A returned tag is in the top's return register in cycle 1, in T's input
register in 2 and in the free map in 3, so it can be in the notice register in
cycle 4.

In every cycle T may allocate one free tag, ordered or other, from a bank that
it did not allocate from in the previous cycle, and the remote may put one
flit into the pin register: a snoop, or a half not yet sent of a read whose
flit was on lp_data at least two cycles earlier.
The model runs in two configurations.

.. list-table::
   :header-rows: 1

   * - Size
     - release
     - release, wide bank
   * - Banks
     - 2 (tags 0 and 1 in bank 0, tag 2 in bank 1)
     - 1 (tags 0 to 2)
   * - Classes
     - bank 1 takes other reads only
     - both in every tag
   * - Snoop queue and snoop credits
     - 1
     - 0
   * - Notice buffer
     - 2 entries per bank
     - 2 entries
   * - Data
     - each SRAM word holds what was written for the read that owns its tag,
       or older data
     - the same

The wide bank is needed for a line to wait while two beats of one half follow
each other in the band registers, which is the only case in which both half
orders collide.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - DR-04
     - No SRAM read of a release meets the write of a beat at the same SRAM in
       the same cycle.
   * - Data
     - At R0 the line is complete and not yet released, and both halves and the
       64x28 word were written for its read. At R0+1 the second half still
       was.
   * - DR-05
     - No notice is lost, and the buffer never holds two notices, while T may
       take every tag from one bank.
   * - DR-13 search
     - At S0 every line whose two beats were in the pin register before the
       snoop reads as complete.
   * - DR-13 forward
     - The snoop is on fab_out in a later cycle than the last beat of each such
       line in the fab_rdata register.
   * - DR-11
     - The tag can be in T's notice register at most six cycles after its
       line's last beat was in the fab_rdata register.
   * - Order
     - Ordered lines are picked in allocation order, and no line is picked
       twice.
   * - Mask
     - A held offer or second candidate that the top masks is the stale offer
       of a line that is being released.

Decisions
---------

The plan and the specifications left the points below open.
We took them as stated for the models, and the RTL and the testbench should
hold to them.

Message model:

* The allocation notice reaches the bank in the same step as the tag is
  taken. This rests on the rule that the remote sends no beat for a tag
  earlier than one cycle after the flit carrying its read left lp_data.
* Remote credit returns, writeback completions, snoop credit grants and tag
  returns take effect at once. They travel on sidebands whose delay can only
  hold traffic back.
* The receive stream has no backpressure, so the unit takes beats and snoops
  in the order in which the remote sends them.
* The remote returns a link credit when it takes a header from its buffer,
  also for a writeback that it then holds.
* A remote home holds a writeback that arrives while it has a snoop of that
  line outstanding, until that snoop's response arrives. The remote may
  answer an other read only after the response to a snoop of any line.
* The mesh answers every snoop on fab_out at once, because it holds a
  response credit for every snoop that the remote can have outstanding.
  fab_out and fab_rdata credits are always there.
* The pick and the first beat are one step, with half 0 first. The half order
  belongs to the pipeline model.

Release model:

* The top registers every bank output (both candidates, done, snoop_hold) once.
* T allocates a tag "in cycle 4" when its notice is in T's notice register in
  cycle 4.
* The read's flit is on lp_data a cycle after its notice is in T's notice
  register at the earliest, so the first beat is in the pin register in n+3
  and in the bank's beat input register in n+6, the first cycle in which the
  bank takes beats for the tag.
* The scheduler counts every beat in the band registers as a write, since it
  cannot know whether the bank will accept it.
* The top's mask of its last pick lasts from d+1 to d+3, the cycles in which
  its offer input registers can still show the picked line.
* "Complete when the snoop was received" means that both beats were in the
  pin register in an earlier cycle than the snoop.
* Every line has the snoop's partial address, which gives the most holds.

Findings
--------

Each finding below has a counterexample in the last section.

* "Sent" is late enough, provided that a writeback counts as sent only once
  its header is in a flit ahead of the waiting header. If it counts as sent
  when it enters the packer's stage register, a read or a snoop response to
  its line can overtake it (sent-at-stage).
* Waiting until the writeback's completion deadlocks with a remote home that
  holds the writeback until the snoop response arrives (wait-completed).
* The remote must return a writeback's link credit when it takes the header
  from its buffer, even while it holds the writeback for a snoop response.
  With the credit returned at completion, a snoop response that waits for an
  older unsent writeback to its line deadlocks against the home
  (credit-at-completion), so the waiting rule cannot avoid it.
* The ordered class must stay restricted to reads that the remote completes
  without a snoop response from this die (ordered-snoop).
* After a link drop the unit must stop until rst_core_n. If it resumes when
  the link returns, the two ends count different credits (resume-after-drop)
  and the remote has dropped the reads that hold the unit's tags.
* The top's mask of its last pick must end once the offer registers can no
  longer show the picked line, after d+3. A mask held until the next pick
  hides the next line of a reused tag while nothing else is picked
  (mask-until-next-pick). That line then waits for an unrelated pick, and a
  snoop held behind it can block the very read whose answer would give one.
* A bank's second candidate can go two cycles after its held line, while the
  mask still hides the held line, and in the wide bank three lines of one bank
  go two cycles apart. So one bank alone can give a line every two cycles.
  With the held offer alone the model reaches neither (held-only).
* The second candidate must leave out the line whose release is in R0, as the
  held offer does. Otherwise it shows that line once the held offer has moved
  on, the mask has ended by the time the top sees it, and the line is picked
  twice (second-keeps-r0).
* The mask of the second candidate never changes a pick. Both configurations
  reach the same states, with no error, when it is left out. In a cycle in
  which the scheduler can pick, the mask holds one line, and when that line is
  the second candidate the held offer is another line, which goes first.
* The notice buffer never holds more than one notice, because a bank has a
  release read at most every other cycle and a notice at most every other
  cycle. The second entry is margin.
* The earliest pick is six cycles after the last beat is in the pin register,
  and the first read comes four cycles after that beat's SRAM write.
* The snoop search has one cycle of margin. S0 in c+3 would still see the
  beats of c-1, while S0 in c+2 does not (search-from-pin).
* The tag return has two cycles of margin, and three more stages break DR-11
  (return-three-stages).
* The bank takes a tag's beats from n+6 with no margin. A remote that sends
  one cycle earlier than the rule allows loses its beat (beat-at-notice).
* A writeback accepted after a read or snoop response to the same line may
  reach the link before that header. That order is free, so a header waits
  only for the writebacks accepted before it, and a stream of later writebacks
  to its line cannot hold it.

What the models leave out
-------------------------

The message model leaves out:

* the packing of headers into four-slot flits (headers enter the transmit
  order one at a time, and slot order is link order)
* credit counts above two, CREDIT_LIMIT, TAG_LIMIT and the class enables
* the error paths of the interface (headers without credit, bad slots, snoop
  queue overflow), which are errors in the model
* fab_out and fab_rdata credits, response codes and snoop types
* banks and pipeline timing, which the pipeline model covers
* the queue positions by which T tells an older writeback from a younger one
  (each queued header keeps the set of unsent writebacks to its line that were
  accepted before it)
* the configuration reset, and more than one reset in a run

The pipeline model leaves out:

* banks 2 and 3, and more than three tags
* a second snoop waiting behind a search, which the message model covers
* fab_rdata and fab_out credits, so neither port stalls
* the link state, resets, T's queues and the remote credits
* dropped beats, which are errors in the model because the remote sends each
  half of a read once
* stray beats of a tag's previous line, which the bank drops because it takes
  beats for the tag only from n+6 (Partition interfaces and pipeline timing,
  Allocation notice)
* the requester and class values, of which the model keeps only whether the
  64x28 word was written for the current read
* the scheduler's turns between the order queue head and the banks and among
  the banks, since any of them that can go may be picked, so the model does
  not bound how long a line waits. The choice between a bank's held offer
  and its second candidate follows the RTL.
* three register values that cannot change the outcome, which more than
  doubled the states. These are the offer register's index while no line is
  offered (it decides the order only when two lines can be offered, and then
  one of them is already on offer), the half order after R0+1, and the tag
  return stages past T's input register, which only the broken rule
  return-three-stages uses.

Counterexamples
---------------

Each counterexample is a bench test.

Message model. The first ten and the last are the shortest sequences that fail.
For the three deadlocks we give the cycle of waits, which the saved traces reach
by longer routes.

.. list-table::
   :header-rows: 1

   * - Name
     - Property
     - Messages
   * - tag-return-at-pick
     - tag ownership
     - Ordered read A takes tag 1 and goes out, and the remote sends both
       halves. The top starts releasing A and, under the broken rule, returns
       the tag at the pick. The queued other read B takes tag 1 before A's
       last beat has left.
   * - entry-free-at-send
     - table ownership
     - Writeback W1 takes entry 1 and is sent, and the broken rule frees the
       entry at the send. Writeback W2 takes entry 1 while the remote still
       holds W1.
   * - complete-at-first-beat
     - data
     - Ordered read A takes tag 0, and the remote sends only half 1. The
       broken rule counts the line as complete, and it is picked with half 0
       never received.
   * - remote-keeps-tags
     - data (DR-08)
     - Ordered read A takes tag 0 and reaches the remote. A core reset
       follows and the link becomes active again. The remote, which kept its
       tags against the contract, sends half 0 for tag 0, which is now free
       and could belong to another read.
   * - ordered-any
     - ordered release
     - Ordered reads A (tag 0) and B (tag 1) go out, and the remote answers B
       first. The broken rule releases B before A.
   * - response-no-wait
     - writeback before snoop response
     - Writeback W of line 1 waits in its queue, and the remote snoops line 1.
       The snoop is forwarded, and the response leaves at once and reaches
       the remote before W.
   * - read-no-wait
     - writeback before read
     - Writeback W of line 1 waits in its queue. Ordered read A of line 1
       leaves first and reaches the remote before W.
   * - sent-at-stage
     - writeback before read
     - Writeback W of line 1 takes the writeback credit into the stage
       register and counts as sent. Ordered read A of line 1 leaves its queue
       and enters the transmit order ahead of W.
   * - hold-until-pick
     - snoop after line
     - Ordered read A of line 1 completes and its first beat leaves. The
       broken rule stops holding the line at the pick, so a snoop of line 1
       records nothing and leaves before A's last beat.
   * - search-first-match
     - snoop after line
     - Ordered read A (tag 1) and other read B (tag 0), both of line 1, are
       answered, and B's first beat leaves. A snoop of line 1 records only B.
       B's last beat leaves, and the snoop goes out before A.
   * - ordered-snoop
     - deadlock
     - Ordered read A (line 1, tag 0) and ordered read B (line 0, tag 1, same
       partial address) go out. The remote snoops line 1 before it answers A,
       and answers B, which completes behind A. The search records B. A waits
       for the snoop response, the snoop waits for B, and B waits for A.
   * - wait-completed
     - deadlock
     - Writeback W of line 0 goes out while the remote has a snoop of line 0
       outstanding, for example one that it needs before it answers other read
       R. The remote holds W until that snoop's response. The mesh answers the
       snoop, and the response waits for W's completion. R, and every read of
       line 0, wait with it.
   * - credit-at-completion
     - deadlock
     - Other read R of line 1 goes out, and the remote snoops line 0 before it
       answers R. The mesh answers and writes back line 0 twice (W0, W1). W0
       takes the one writeback credit and reaches the remote, which holds W0
       and its credit until the snoop response. The response waits for the
       unsent W1, and W1 waits for the credit.
   * - resume-after-drop
     - credits
     - The remote sends a snoop and the search starts. The link drops and,
       under the broken rule, returns without a core reset, and the remote
       grants its snoop credits again. The forwarded snoop then returns one
       credit more than the grant.

Release model. Here c is the pin register cycle of a beat or snoop, d the pick
and R0 = d+2, and the numbers in parentheses are the cycles of the saved
trace, counted from the end of reset.

.. list-table::
   :header-rows: 1

   * - Name
     - Property
     - Cycles
   * - write-latency-three
     - DR-04
     - The write path is one cycle shorter. Ordered t0 (bank 0) has both
       halves in the pin register in 3 and 4, and the top picks it in d (9).
       Beat t1 h0 (bank 0) was in the pin register in d-1 (8) and is in the
       first band register in d, so the scheduler expects its write at the end
       of d+3 and reads half 0 first. The write lands at the end of d+2 (11),
       together with the read of half 0.
   * - notice-not-buffered
     - data, DR-05
     - Ordered t0 (bank 0) is picked in d (10). T's notice register holds t1
       (bank 0) in d, so the bank's notice input register holds it in d+2
       (12), the cycle of t0's 64x28 read, and the notice is lost. t1
       completes, and at its R0 (21) the 64x28 holds no requester for it.
   * - done-at-first-beat
     - data
     - Ordered t1 receives only half 0 (pin register in c = 5). The done
       notice follows that beat, the top picks t1 in c+6 (11), and R0 (13)
       finds half 1 missing.
   * - search-from-pin
     - DR-13 search
     - The broken rule loads the search register from the pin register. Both
       halves of t1 are in the pin register in c-2 and c-1 (3, 4) and a snoop
       in c (5) with the queue empty. S0 is c+2 (7), but the last beat sets
       the flags of t1 only at the end of c+2.
   * - hold-until-r0
     - DR-13 forward
     - Other t1 is complete (last beat in 4) and a snoop is in the pin
       register in c (7). S0 (11) records t1, and the top picks t1 in d (10,
       R0 in 12). The broken rule forgets the record at R0, the top's hold
       input reads 0 from 15, and the snoop is on fab_out in 16. The last beat
       of t1 is in the fab_rdata register only in R0+5 (17).
   * - return-three-stages
     - DR-11
     - With three more stages on the tag return, the last beat of t0 is in the
       fab_rdata register in cycle 0 (17) and the free map still lacks t0 in
       cycle 5 (22), so t0 cannot be in the notice register before cycle 7.
   * - no-pick-mask
     - order
     - Other t2 (bank 1) is picked in d (11). The top's offer input register
       still shows t2 in d+2 (13), and without the mask the top picks it
       again. The second R0 (15) finds the line already being released.
   * - mask-until-next-pick
     - mask
     - Other t2 (bank 1) is picked in 10. The ordered head t1 waits for its
       half 1, so nothing else is picked. The last beat of t2 is in the
       fab_rdata register in 17, T allocates t2 again (notice register in 21),
       both halves arrive in 23 and 24, and from 30 t2 is offered to the top
       and masked by the pick of cycle 10.
   * - beat-at-notice
     - data
     - Ordered t0 is in T's notice register in n (2). Under the broken rule the
       remote sends half 0 in n+1, while the read's flit is on lp_data, one
       cycle before the rule allows. The beat is in the pin register in n+2
       (4) and in the bank's beat input register in n+5 (7), a cycle before
       the bank takes beats for t0, and it is dropped.
   * - second-keeps-r0
     - order
     - Other t0 and t1 (bank 0) have their beats in the pin register from 5
       to 8. The top picks the held t0 in d (12) and the second candidate t1
       in d+2 (14), while the mask hides t0. In R0 of t0 (14) the held offer
       moves to t1, and the broken rule keeps t0 as the second candidate. The
       top sees both in d+4 (16), when the mask hides only t1, so t0 is
       picked again, and its second R0 (18) finds the line already being
       released.
