Models
======

Two Murphi models check the parts of the design where requests meet on one resource: the bank pipeline of a
quadrant, which reads a word, decides on it and writes it back while younger events read the same word, and the
request and response handshake between ``axi_aclk`` and ``clk``. Both follow the design as the Quadrant chapter and
the Top level chapter (Register port) describe it, and as the RTL builds it, cycle by cycle and at the smallest size
at which the requests collide. ``make model`` checks them with rumur. It is not part of CI.

Running the models
------------------

``make model`` turns each model into C with rumur (four threads, unpacked state, full counterexample traces),
compiles it with ``cc -O2 -mcx16`` and runs it. It fails if a model reports any error, a deadlock or a failed
liveness property. It then builds a few broken variants, each with one constant of its model changed, and fails
unless every one of them produces a counterexample, so we know that the checks can fail. The logs, with the
counterexample traces of the variants, are in ``build/model``.

.. list-table::
   :header-rows: 1

   * - Model
     - State
     - States
     - Rules fired
     - Run time
     - Result
   * - ``model/bank_pipeline.m``
     - 167 bits
     - 1,526,889
     - 13,895,077
     - 75 s
     - no error
   * - ``model/axi_handshake.m``
     - 121 bits
     - 162,126
     - 592,094
     - 48 s
     - no error

A whole ``make model`` with the nine variants took about 3 minutes on a machine shared with other jobs (load 8
to 12 on 15 cores). In that run the bank pipeline model took 69 s. The run time grows with the load, and the bank pipeline model is the one to cut down
further if ``make model`` ever runs past five minutes.

Bank pipeline
-------------

The model has one rule per ``clk`` cycle. Each rule takes the inputs of that cycle, which are the event offered on
``evt_in`` (nothing, or a pixel event to one of four words), ``evt_out_ready``, whether the event in O is
suppressed, and a scrub visit that may be due. From these it computes every register of the next cycle from the
registers of this one, as the RTL does.

Two banks with two words each stand for the eight banks of 225 words. The model follows the quadrant RTL as it
stands after the timing work on the X loop.

* Stages D, A, R, X and O carry the event's bank and word. Behind O sit the ``evt_out`` register and a queue of
  five, and issue takes one of six credits, as in ``aff_quad_output``.
* X makes the new word into the previous-word register, and nothing else takes the X result in its own cycle. The
  write buffer loads that register at the end of O.
* Each slice has its bank input registers (a read, a visit's read with its forced flag, or the write of one entry),
  two buffer entries (valid, soft, visit and the word), the older-entry pointer, the full flag, the selects
  registered in A for the read register, the read register, and the visit's R and X registers. The RTL's own copies
  of the event flag and address in A, R, X and O equal the stage registers, so the model reads the stages instead.
* X takes the previous-word register when its event repeats the word of the event before, else its read register.
* At the end of R the read register takes, in order of priority, the previous-word register (hit on the slice's event
  in X, found in A), the newer of the buffer hits, or the SRAM output. Two hits may include a soft entry, and the
  newer one wins as in the RTL.
* An event in D issues when it has a credit, its bank's full flag is low, and no forced visit of its bank is due
  that has not reached R yet.
* The full flag counts the event words held after the next edge, with the word that leaves then, the event in X and a
  forced visit's word in R.
* A visit starts when its slice has no visit in flight and no event read at the bank inputs, whatever the word. A
  free visit also waits while an event of its bank is in D or an event word waits in the buffer, and its word is held
  soft. A forced visit needs only a buffer that is not full, and its word is held like an event word.
* A visit is dropped when an event read of its word issues right behind its read.
* An event word and a cleaned word share the buffer's input. If both arrive at one edge the cleaned word wins, as in
  the RTL. The issue rule keeps this from happening, and the model checks that it does.

The model keeps no entry data. Every transfer, compare and write moves a whole word, so it is enough to know for
each copy of a word (in the bank, in a buffer entry, in a read register or in the previous-word register) whether
it still equals the word that a sequential model would hold. An event in X makes a new version of its word, and
every other copy of that word is then stale. For example, when an event of bank 1, word 0 leaves X, the copy in the
bank, every buffer entry of that word (including one that loads the older word from the previous-word register at
the same edge) and a read register that has just loaded it are all marked stale, and the previous-word register
holds the new version. A scrub visit makes no new version, because its cleaned word decides every event as the old
word does. A visit may therefore be lost, but it must never write back a stale word.

.. list-table::
   :header-rows: 1

   * - Check
     - Where
   * - The word X decides on is the newest version (from the previous-word register on a repeat, else from the read
       register).
     - every event in X
   * - The read register's select points at a copy of the word being read.
     - every read
   * - Each bank, once its buffer has drained (the entry being written, event words oldest first, a soft entry, then the
       word in O), holds the newest version of each word.
     - every state
   * - Words leave ``evt_out`` in the order they came in. Suppressed events leave O in order.
     - every word
   * - The credit count equals the words from A to ``evt_out``. The output queue and the write buffer never overflow.
     - every state and load
   * - With no input, ``evt_out_ready`` high, no suppression and no visit due, every cycle changes the state until the
       pipeline and the buffers have drained.
     - every state

The last check is our deadlock test. The idle rule whose inputs are those of a drain compares the state after the
cycle with the state before it. The first version of the model had a separate draining mode instead, which doubled
the number of states.

What it leaves out
~~~~~~~~~~~~~~~~~~

* Entry data. Slots, polarity, the 12-bit time and the count are not modelled, and neither are decisions, samples
  and the region table. A first version that carried real entries (two slots, two bits of time and the count) had
  not finished after 15 minutes and 75 million states. Without time the model cannot show that decisions do not
  depend on when the scrub ran, nor that a visit that counts as done has really cleaned its word. Quadrant
  ``test=ageing`` covers both.
* The scrub schedule and its progress. In any cycle one bank may have a visit due, free or forced, to either word,
  whatever happened to the visit before. Whether a visit counts as done, is lost or is made again is not followed.
* Stage I. An event enters D straight from ``evt_in``. A visit starts only in a cycle in which no event enters D,
  which stands for the input buffer's head in the free visit's wait. The second input entry is not looked at, which
  only allows more visits.
* Words without a bank access (other word types and misrouted events). They take a credit and a place in the order,
  as passed events do, and touch no bank.
* Some interleavings, to keep the run short. A visit starts only while the other bank has none in flight, since the
  slices share no word, buffer or read register. Suppression is offered only in cycles without input or visit,
  because all it changes is that the word's credit comes back early.
* Reset and the memory clear. The model starts with cleared banks and an empty pipeline.

Before these cuts the model took other words, visits in any cycle, forced visits in both banks at once and
suppression in any cycle, with the draining mode and with the input buffer's head standing in for the whole buffer.
That version found no error either, in 5,376,000 states and 574 s on a busier machine, which is too long for
``make model``.

What it found
~~~~~~~~~~~~~

Each variant in ``make model`` removes one forwarding source or one wait. Each trace became a bench case for the
quadrant testbench.

.. list-table::
   :header-rows: 1

   * - Variant
     - Counterexample
     - Bench case
   * - ``REPEAT_FORWARD`` = 0 (no repeat path)
     - Two events on one word, back to back. The second reads the bank one edge before the first has made its word,
       which is then only in the previous-word register.
     - ``tests/cases/model_repeat.txt``
   * - ``PREVIOUS_FORWARD`` = 0 (no previous-word source for the read register)
     - A free visit has its read at the bank inputs while an event of its word is in X. The read register takes the
       bank's old word, and the cleaned word goes to the bank after the event's word.
     - ``tests/cases/model_previous_word.txt``
   * - ``R_BYPASS`` = 0 (a buffer entry no longer hits in the cycle the bank writes it)
     - A free visit starts as an event's word enters the buffer, and its R cycle ends at the edge at which the bank
       writes that word. The read register takes the old SRAM output.
     - ``tests/cases/model_r_bypass.txt``
   * - ``VISIT_WAITS_FOR_READ`` = 0 (a visit may start beside an event read)
     - A visit starts while an event read of its word is at the bank inputs. Both words reach the buffer at the same
       edge, the cleaned word takes the shared input, and the event's update is lost.
     - ``tests/cases/model_visit_read.txt``

Three of the four shortest traces involve a scrub visit. The event forms of the same faults are in the bench cases
too. An event read two edges behind an event of its word needs the previous-word register, one three edges behind
takes the word that enters the buffer at the A-to-R edge, and one four or five edges behind meets the bank's write
of that word at the end of its R cycle (five, because its own read holds the write back by a cycle). In the plan the
R bypass case was two cycles apart. It moved because the new word now reaches the buffer from the previous-word
register at the end of O.

We played the bench cases on the RTL in a throwaway Verilator bench with a plain behavioural SRAM model, where
every run gives its sample. We also played them on copies of the RTL with the repeat compare, the previous-word
select, the hit on the entry being written or the wait for an event read removed. Each copy loses the samples of
its own case and keeps the others. With the same SRAM model, quadrant ``test=hazards`` as it stands also fails on
each of the four copies, while ``test=ageing`` passes on all of them.

We also removed or changed other parts of the slice by hand, one at a time.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - the event in X left out of the full flag
     - write buffer overflow
   * - a forced visit's word in R left out of the full flag
     - no error in 1,678,679 states
   * - a forced visit's word held soft
     - no error in 1,143,223 states
   * - the older of two buffer hits taken
     - memory differs
   * - a free visit not waiting for event words in the buffer
     - write buffer overflow
   * - a free visit not waiting for an event of its bank in D
     - no error in 1,604,341 states
   * - the bank opened while a forced visit's read is still at the bank inputs
     - no error, in exactly the model's 1,526,889 states
   * - the rule of the first version, which held a visit back only for an event read of the same word
     - memory differs. A free visit of word 0 starts beside an event read of word 1, both words reach the buffer at
       one edge, and the update of word 1 is lost.
   * - buffer hits ahead of the previous-word register
     - memory differs
   * - no drop of a visit with an event read of its word right behind
     - no error in 1,586,325 states
   * - soft entries never written
     - pipeline stops before it has drained
   * - a word from O into ``evt_out`` past a queue that holds words
     - word leaves out of order
   * - no credit given back for a suppressed event
     - credit check fails

The last three rows show that the deadlock, order and credit checks can fail.

Five rows found no error within the interleavings that the model covers. The buffer does not need a forced visit's
word in R counted in the full flag, so that term only holds events back earlier than needed. Holding a forced visit's
word like an event word, the drop and the wait for an event in D do not matter for the banks' contents either. They
are there for the scrub and for throughput. A forced visit's word that event words cannot displace reaches the bank
even while events keep coming. The drop keeps a visit from counting as done when the event right behind it carried
the old entries back. The wait for an event in D gives the cleaned word time to reach the bank before that event
needs the buffer. The model follows none of these, since it keeps no schedule and no entry data. Opening the bank
while a forced visit's read is at its inputs gives exactly the model's states, because the free schedule already
lets a forced visit lapse in any cycle, and the drop then catches an event read of the same word that follows.

One behaviour of the RTL looks odd but is harmless. When an event word replaces a soft entry that the bank inputs
already point at, the bank still writes that entry in the next cycle, from whatever the entry then holds. That is
the old cleaned word if the event word went into the other entry, or the event word itself if it took the same
entry. Either way the newest word is written last, and the model checks that.

AXI handshake
-------------

This model has one rule per ``clk`` edge, and every other edge is also an ``axi_aclk`` edge. Each domain has its
reset pipeline as in ``aff_reset``: two synchronizer flops, the ``LOGIC_DELAY`` flops (two in the ``clk`` domain,
none in the AXI domain), the unit's leaf, which is the logic reset, and the ready stage. The ``clk`` side is
``aff_registers`` (idle, execute, wait for memory, acknowledge, the memory clear and ``clk_ready``), and the AXI
side is ``aff_axi_slave`` (held address and data halves, ``req_valid``, the responses, the abort of held transfers
and the ready flops). An AXI master opens at most one write and one read at a time. It offers the address and data
of a write in either order or together, and ``bready`` and ``rready`` are free. A memory window access waits any
number of cycles. Each reset port may fall and rise at any edge of its clock, but stays low for at least four
cycles of it. The model starts with both resets low and the synchronizer flops in any state, which gives 16 start
states.

In the ``clk`` domain the ready reset and the logic reset are therefore separate events. For an ``rst_n``
assertion whose first low sample is edge 1, ``clk_ready`` falls at edge 3 and the ``clk`` logic is in reset from
edge 6. On release the logic leaves reset at edge 6 and ``clk_ready`` can rise only after the memory clear.

Each copy of a request (in the slave, on ``req_valid``, on the ``clk`` side and in ``ack``) carries a ghost flag that
says whether it belongs to the master's newest transfer of its kind. The model also records whether the newest
write has been made on the ``clk`` side, whether a ``clk`` reset has undone it since, and whether a ``clk`` logic
reset has come after the newest transfer of each kind was accepted (a write is accepted once both halves are
taken).

.. list-table::
   :header-rows: 1

   * - Check
     - Failure message
   * - No transfer is taken while the slave's logic is in reset.
     - AXI transfer taken while the slave is in reset
   * - No transfer is taken while the ``clk`` logic behind the slave is in reset.
     - AXI transfer taken while the clk logic is in reset
   * - The master sees a response only for an open transfer, and only for its newest one.
     - write (read) response without an open write (read), ... for an older write (read)
   * - The slave takes an acknowledgement only for the request it holds.
     - acknowledgement without a request, acknowledgement for another request
   * - The ``clk`` side takes a request once, and makes a write once.
     - request taken twice, write performed twice
   * - OKAY is given only for a write that is in effect and a read that was made. SLVERR is given for a write only if a
       ``clk`` reset undoes it.
     - OKAY for a write that is not in effect, OKAY for a read that was not made, SLVERR for a write that stays in
       effect
   * - No transfer accepted before a ``clk`` logic reset is answered with OKAY after it.
     - OKAY for a write (read) accepted before a clk reset
   * - The slave starts or ends a write only with both halves from one write.
     - write made of halves of two writes
   * - Once the resets stop, every open transfer finishes and the slave is ready for a new one.
     - liveness property

The liveness property is checked with a rule that can fire in any state and stops all further resets. From every
state rumur must find a way to a state with no open transfer and ``awready`` and ``arready`` high.

What it leaves out
~~~~~~~~~~~~~~~~~~

* Addresses, data, strobes and register contents. Only whether a request is a read or a write, and whether it
  waits for a memory, are kept.
* The length of the memory clear, which is two cycles instead of 256.
* More than one open transfer of each kind, which the slave would hold back with its ready outputs anyway.
* Reset pulses shorter than the minimum of the Interface chapter, and scan mode.
* Power-up values of the ``LOGIC_DELAY`` flops. They start set, as after a long reset, while the synchronizer flops
  start in any state.

The delay flops, the abort of held transfers and the new checks raised the state count from 49,834 to 162,126.
Almost all of the run time goes into the liveness property, since the states themselves are found in about 4 s.

What it found
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Variant
     - Counterexample
     - Bench case
   * - ``AXI_MIN_RESET`` = 3
     - A read is cut by ``axi_aresetn`` and then by ``rst_n``. The slave registers SLVERR one edge before its own reset
       acts, and the master, already out of reset, sees ``rvalid`` for a read it no longer has.
     - ``tests/cases/model_axi_short_reset.txt``
   * - ``SLVERR_ON_RESET`` = 0
     - ``rst_n`` falls after the ``clk`` side has taken a read. The reset loses the request, ``req_valid`` stays high,
       and after the memory clear the ``clk`` side takes it again.
     - ``tests/cases/model_axi_slverr.txt``
   * - ``WAIT_FOR_IDLE`` = 0
     - ``axi_aresetn`` cuts a memory window read that the ``clk`` side is still waiting for. A new read after the
       reset gets the acknowledgement of the old one.
     - ``tests/cases/model_axi_idle_wait.txt``
   * - ``CLK_LOGIC_DELAY`` = 0 (the ``clk`` logic in reset from edge 4, as before the change)
     - ``arready`` rises at edge 2 of an ``rst_n`` assertion, ``clk_ready`` falls at edge 3, and the read is taken at
       edge 4, at which the ``clk`` logic is already in reset.
     - ``tests/cases/model_axi_no_logic_delay.txt``
   * - ``ABORT_HELD`` = 0 (a held transfer waits for the ``clk`` side instead of getting SLVERR)
     - A read taken at edge 4 of an ``rst_n`` assertion waits in the slave through the reset and the memory clear, and
       is then answered with OKAY. Some runs show the same with a write.
     - ``tests/cases/model_axi_no_abort.txt``

Without ``SLVERR_ON_RESET`` the model sometimes stops at an OKAY for a transfer accepted before the reset instead,
because rumur's four threads do not always report the same error first. ``make model`` therefore looks for the
expected message only where one check alone can catch the fault.

A probe of the model showed that the ``clk`` logic entered reset too early for the AXI port. Before the change the
``clk`` logic was in reset from edge 4 of an ``rst_n`` assertion, like the AXI slave for ``axi_aresetn``. The slave
sees ``clk_ready`` only at its next ``axi_aclk`` edge, edge 4 or 5, so its ready outputs were still high at edge 4,
and the probe's trace took a read there while the ``clk`` logic was already in reset. The RTL now puts two flops
(``LOGIC_DELAY`` = 2) between the synchronizer and the ``clk`` leaves, and the check is part of the model. With a
delay of one edge the model still fails, with a transfer taken at edge 5 (8,648 states), so two is the smallest
delay that works.

For ``rst_n`` the handshake needs no minimum. With pulses from one cycle the model finds no error (690,172 states in
207 s). The same probe, with an invariant on ``clk_ready``, showed that a pulse of one or two cycles left a gap in
the ``clk`` ready reset, because the ready stage followed the synchronizer while the logic reset came two edges
later: after a one-cycle pulse at the end of a memory clear, ``clk_ready`` rose at edge 5 and the ``clk`` logic
entered reset at edge 6. Every flop of the reset pipeline now joins the ready reset, in the RTL and in the model,
which closes the gap. Four cycles is the shortest ``axi_aresetn`` that works, which is the minimum of the Interface
chapter.

Two gates in the RTL turned out to be redundant on their own. Without ``clk_idle`` in the slave's start condition
the model finds no error in the same 157,046 states, and without ``clk_ready`` in the ``clk`` side's take condition
it finds none in 127,850 states. The ready flops already wait for ``clk_idle``, and the slave never raises a request
while ``clk_ready`` is low.

Read behind a write
~~~~~~~~~~~~~~~~~~~

Taking out an exemption from the OKAY check showed a read that was carried out after an ``rst_n`` reset although
it was accepted before it (``tests/cases/model_axi_read_behind_write.txt``). The master offers the address of a
write together with a read, and both are taken, but the write's data has not come yet. ``aff_axi_slave`` ended a
held read with SLVERR only when it held no half of a write, and a write only when it held both halves, so when
``clk_ready`` fell it ended neither. After the memory clear the data came, the write was served, and then the read
got OKAY with data read after the reset. The slave now ends a held read whenever ``clk_ready`` is low and no
request is in flight, one edge after a write's own abort if both are held, and the model passes with the check
in full (162,126 states).
