Protocol models
===============

The frame-buffer handover of a display channel and the read-modify-write of its
signature table are model-checked in Murphi. The handover model was written before its
RTL and works at the level of messages between the write-back, the buffer manager, the
memory and the display. The pipeline model follows the signature table wrapper cycle
by cycle. It was first written from the plan with a three-cycle store and has since
been brought to the wrapper's RTL, which stores a CRC in two cycles. Both are checked with rumur 2025.02.02 (Debian package ``rumur``) on four
threads, and ``model/murphi/run.sh`` builds and runs them. The rules that the models
settled come first, written so that they can go into the specification as they stand.

Rules settled by the models
---------------------------

Buffer manager and write-back, for each channel:

#. A frame start targets the buffer that is not shown. When no buffer is shown, the
   target is buffer 0.
#. A free target becomes writing. A target that is still writing (its frame was
   abandoned before its last tile, or ended by a framing error) starts writing again
   with the new frame, and the bursts and CRC stores still in flight for it stay
   counted. When the target is complete or ready, the whole new frame is accepted and
   dropped.
#. A write burst counts as outstanding from the cycle its first beat is accepted from
   the stream until its write response returns. Counting from the address handshake
   is not enough.
#. The CRC store of a frame's last tile carries a last flag through the CRC engine and
   the wrapper. Its completion sets the buffer's last-CRC flag, and a frame start
   clears it.
#. A complete buffer becomes ready when no burst is outstanding for it, its last-CRC
   flag is set and none of its write responses was an error. An error response marks
   the frame bad and raises the channel's memory fault at once, but the buffer stays
   writing or complete until that same point, where it becomes free instead of ready.
   The bad mark is cleared only when the buffer is freed.
#. At each start of vertical blanking the buffer manager takes the ready buffer, which
   becomes shown while the previously shown buffer becomes free. With no ready buffer
   the shown buffer is shown again. The take waits until no re-fetch read of the
   channel is outstanding, and the re-fetch issues no read between the start of
   blanking and the take.
#. A stop (a disable, or a pixel reset alone) drains the channel before the channel
   reset. The drain waits until the write-back is between tiles, no write burst of the
   channel is open or outstanding, every CRC store of the channel has completed in its
   table and no re-fetch read of the channel is outstanding. Then both buffers become
   free and none is shown.
#. An enable that arrives while the channel drains is acted on once the channel is
   stopped. The first frame after it starts only after the next blanking take.

With these rules at most one buffer of a channel is writing, complete or ready, and
every burst and CRC store in flight belongs to that buffer. One outstanding-burst
counter and one last-CRC flag per channel are therefore enough. All writes share one
AXI ID, so the write-back still keeps the channel number of every outstanding burst in
a FIFO to route each response to its channel.

Signature table wrapper, as its RTL does it:

#. CRC slot ``tile mod 8`` of word ``buffer x 128 + tile / 8`` holds a tile's CRC.
#. The wrapper takes a CRC store from the write-back's store register in any cycle in
   which it holds no store of its own. It reads the store's word in the next cycle. In
   the cycle after that the SRAM's read data, with the CRC in its slot, go straight to
   the SRAM's write data and the word is written. A store holds the port for these two
   cycles, and there is no merge register.
#. The wrapper works on one store at a time and has no bypass. A new store waits in the
   store register through the read and write cycles of the store ahead. It is taken in
   the cycle after that write at the earliest, and so it reads the word as written.
#. A reference read is granted in every cycle in which no store reads or writes. That
   includes the cycle in which a store is taken, so when a store and a reference read
   arrive together, the read uses the port first and the store reads one cycle later.
   A reference read waits at most two cycles.
#. The SRAM's output is valid only in the cycle after a read. The wrapper passes it on
   in that cycle and otherwise gives the word of the last read from a hold register.
   A store's write cycle and a reference read's response register both come right
   after their own read, so they always see the SRAM's output and never the hold
   register.
#. Store done is a register loaded on the edge that writes the word, and it carries the
   store's last flag. When the word is written at the end of cycle n, store done is
   seen in cycle n+1 and the buffer manager's last-CRC flag in cycle n+2. A complete
   buffer with no burst outstanding is ready from cycle n+3, and a blanking take in
   cycle n+2 already takes it. A granted frame start clears the last-CRC flag and wins
   over a store done in the same cycle.
#. A blanking take waits for the re-fetch reads but not for reference reads. A
   reference read granted in the cycle of a take returns its CRC two cycles later, when
   its buffer may already be free. The word was read while the buffer was shown.

Handover model
--------------

``model/murphi/handover.m`` holds one channel with buffers A (0) and B (1), frames of
``TILES`` tiles, and these parts:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - part
     - behaviour in the model
   * - compositor stream
     - At any tile boundary it starts a new frame (abandoning the current one) or sends
       the next tile of its frame.
   * - write-back
     - Decides at each frame start, writes or drops each tile, and at a tile's last
       beat enters one write and one CRC store for it. At most ``WRITE_DEPTH`` writes
       and ``CRC_DEPTH`` stores are in flight, and the stream waits beyond that. A
       separate step issues the oldest accepted write on AXI.
   * - memory
     - Answers issued writes in order with OKAY or SLVERR, and applies a write when it
       answers. A read returns the memory as it is when the read data returns.
   * - signature table
     - Completes CRC stores in order.
   * - buffer manager
     - Buffer states, the ready condition, the take at blanking, and the channel reset.
   * - display and re-fetch
     - Raises the start of vertical blanking. After a take the re-fetch reads the
       shown buffer's tiles in order, one read at a time, and checks each tile and its
       reference CRC.
   * - channel control
     - A stop drains and resets the channel, an enable leads to the first take and
       then to frames. The model starts as a channel enabled out of core reset.

Every message is checked against the state of its receiver, and one that the state
does not expect is an error (a write response or CRC store completion for a buffer
that is free, ready or shown, read data for a buffer that is not shown or out of
raster order).

Memory tiles and CRC slots do not hold frame numbers. Each holds a bit that says
whether it belongs to the frame that its buffer holds now, and so does every write and
store in flight. A frame start, a restart or a free clears these bits for the buffer.
A tile lands with its bit set only through an OKAY response. A test of this bit is the
same as comparing frame numbers, with a much smaller state. Order is checked with a
ghost variable that remembers which buffer took the newest frame.

Checks:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - property
     - checked by
   * - ownership
     - A tile is written only into a writing buffer. A frame is never accepted into a
       complete, ready or shown buffer. Nothing is in flight to a free, ready or shown
       buffer. The re-fetch reads only the shown buffer. At most one buffer is shown.
   * - data
     - A ready or shown buffer holds every tile and every CRC of its own frame, all
       written with OKAY. The take checks it again, and every read checks its tile and
       reference CRC.
   * - order
     - A take that replaces a shown buffer must show the newer frame.
   * - progress
     - A ready frame is never freed or overwritten before it was shown (except by the
       channel reset), and a counter of takes that pass over a ready buffer fails on the
       second one, so a ready buffer is shown within two blankings.
   * - deadlock
     - rumur's deadlock check, and liveness properties that a drain can finish, a
       pending blanking can be taken, a complete buffer can settle and a new frame can
       be shown again from every reachable state.
   * - faults
     - A bad frame has raised the memory fault.

rumur's ``liveness`` means that from every reachable state some state with the
property can be reached. The bounded progress counter is the stronger check.

Twelve cover points must be reached or the run fails: a frame start while the target
is complete, or ready, a restart with older writes in flight, a bad frame freed, a take
that replaces and one that repeats the shown buffer, a channel reset in mid-frame, a
blanking waiting for a read, a drain waiting for responses, for a CRC store and for a
read, and a write-back stalled by a full response count.

The model leaves out the following:

* The core reset. It resets the NoC too, so it leads back to the initial state, and as
  a rule it would make every liveness property hold trivially.
* The second channel. Channels share only the AXI port, whose responses return in
  order, and the CRC engine, whose stores go to each channel's own table. In the model
  another channel's traffic can only add delay, which the unbounded delays already
  cover. The FIFO that routes responses to channels is not modelled.
* Bursts. A tile is one write and one response, and the model's three tiles stand for
  the 1,020 tiles of a frame.
* Framing errors, which leave the buffer writing as an abandoned frame does.
* Several outstanding re-fetch reads (the model has one), the prefetch buffer and the
  partition.
* Time. Every delay is unbounded. The display raises no blanking while a take is
  pending, because the take waits only for the NoC's read latency, which is far shorter
  than a frame.
* Clearing the memory fault, which stays set.

Pipeline model
--------------

``model/murphi/rmw_pipeline.m`` holds one channel's table of 2 buffers x 2 words x 2
CRC slots. In a table of that size two stores can meet on one word, stores to two
words can follow each other, and a store can meet a reference read. One rule firing is
one core clock edge. The model follows, register by register, the RTL of the signature
table wrapper, of its SRAM wrapper, and of the buffer manager's settle, take and frame
start. In each cycle the inputs are chosen freely: a stream event (nothing, a tile's
CRC, or a frame start), a start of blanking, a reference read request for a word of the
shown buffer, and whether re-fetch reads and write bursts are outstanding (they hold
the take and the settle). The write-back is cut down to what drives the table. It
loads the store register with each tile's CRC and marks its buffer complete at the last
tile. As in the RTL, a frame start before the first blanking take is dropped, so the
model starts as a channel just out of reset.

.. list-table:: Registers in the model
   :header-rows: 1
   :widths: 30 70

   * - register
     - in the RTL
   * - store register
     - the write-back's ``store_valid`` with the store's buffer, tile and CRC
   * - accepted store and its phase
     - ``pending`` (read cycle) and ``write_phase`` (write cycle) with the ``pending_*``
       fields
   * - SRAM output
     - the macro's output register. It holds the word read in the last cycle, the old
       word after a write, and is unknown after a cycle without access. The model keeps
       which access loaded it.
   * - hold register
     - ``read_last`` and ``held_data`` of the SRAM wrapper
   * - store done
     - ``store_done``, and ``store_done_last`` for a frame's last tile
   * - last-CRC flag
     - ``last_crc`` of the buffer manager
   * - take
     - ``take_pending`` and ``first_take_seen``
   * - reference read
     - the link sender's request with a count of the cycles it waited, and
       ``read_phase``

A slot holds the same current-frame bit as in the handover model, and so does every
copy of a word in the SRAM output and the hold register. An unknown slot merged into a
word counts as a lost CRC.

.. list-table:: Checks of the pipeline model
   :header-rows: 1
   :widths: 25 75

   * - property
     - checked by
   * - no CRC lost or overwritten by a stale merge
     - When a complete buffer settles, and as an invariant of ready and shown buffers,
       every slot of the buffer holds its frame's CRC.
   * - no half-written word
     - At its SRAM read, a reference read finds its buffer shown, no store in flight to
       it (in the store register or taken) and every CRC of the shown frame in its
       word. When the response register loads, its data are the SRAM output of that
       same read.
   * - store done after the write
     - Invariant that a store seen as done has its slot written. The last store's done
       also finds its buffer complete.
   * - bounded wait
     - A reference request that has waited two cycles and is not granted in the third
       is an error.
   * - ownership
     - No store is in flight to a ready or shown buffer, store done comes only for a
       writing or complete buffer, and at most one buffer is shown.
   * - deadlock
     - rumur's deadlock check, and liveness that every store can complete and that a
       new frame can become ready.

Ten cover points must be reached: a store and a reference read taken in one cycle, a
reference read that waits for a store and one that waits its full two cycles, a
reference read right after a write, a store that waits for the store ahead, two stores
to one word in a row, a restart with a store in flight, a take that replaces the shown
buffer, a buffer that settles and is taken in one cycle, and a take while a reference
read is in flight.

The model leaves out the following:

* Write responses and their errors, the drain and the channel reset, which are all in
  the handover model, and the re-fetch's data reads.
* CRC values. A slot holds only its current-frame bit.
* Time between tiles. Stores may come in every cycle, where real tiles are at least
  3,072 cycles apart (768 beats at one beat every four cycles), so the wait of a second
  store is checked but never taken in traffic. The write-back's store register has no
  stall, and a tile's CRC that arrived while it still held a store would overwrite that
  store. A store waits at most two cycles, so this cannot happen in traffic, and the
  model lets no tile's CRC arrive while the register is full and not taken.
* The link sender's cursor. The link sender asks for the buffer of the frame that it
  sends, which it learns from the prefetch buffer, not for the shown buffer. Its last
  request for a frame comes before the frame's last line reaches the display, and so
  before the take that frees the buffer. The model takes this as given and asks only
  for the shown buffer, one read at a time as the link sender does.

Results
-------

Run from the checkout::

   $ model/murphi/run.sh
   handover: PASS, 575596 states, 3084848 rules fired in 10s (wall 12 s, 4 threads), 8 rule variants fail as expected
   rmw_pipeline: PASS, 2836 states, 46668 rules fired in 1s (wall 3 s, 4 threads), 3 rule variants fail as expected

The whole script took 46 s, most of it building the eleven variants. The wall time of a
model includes generating and compiling its checker, and the handover checker's own
time varied between 7 and 12 s over our runs. The script generates C with
``rumur --threads 4``, compiles it with ``cc -O2 -mcx16 ... -lpthread`` and runs it
under a limit of 300 s. It then builds every rule variant (a constant of the model set
to true) on one thread and requires that variant to fail with the property it was
written for. It exits non-zero when rumur, cc or timeout is missing, a model does not
compile, a property fails, a cover point is not reached, a run times out or a variant
does not fail. Each of these outcomes was produced once on a broken copy of the files.
After the pipeline model was brought to the RTL, a failing property (a wait bound of
one cycle) and a variant that no longer failed (``MERGE_FROM_HOLD`` without its effect)
were produced again on broken copies, and the script failed on both. All output goes
to ``build/murphi``.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - checker time
     - result
   * - handover
     - 3 tiles, 3 writes, 3 stores
     - 575,596
     - 3,084,848
     - 7 to 12 s
     - no error
   * - rmw_pipeline
     - 2 x 2 x 2 table
     - 2,836
     - 46,668
     - under 1 s
     - no error

Neither model had to be cut down. Other sizes were run once by hand and are not part
of the script: the handover model at 2 tiles, 2 writes and 2 stores (67,152 states,
under 1 s) and at 4, 4 and 4 (3,784,976 states, 55 s, 225 MB), and the pipeline model
with a 2 x 3 x 3 table (8,400 states, 181,808 rules fired, 2 s), all with no error.
The pipeline model with a wait bound of one cycle fails, so the bound of two cycles is
exact.

Counterexamples and testbench cases
-----------------------------------

Each case below is a rule that the model was run with, the failure that rumur
reported, and the rule that replaced it. The constant named in each case brings the
old rule back, and the run script checks that it still fails. The variants run on one
thread, where the search order is fixed. On four threads the failing property can
change from run to run (``COUNT_FROM_ISSUE`` once failed first with "nothing is in
flight to a FREE, READY or SHOWN buffer"). Each case is also a testbench case that the
RTL must pass. The cycles in PM-09 to PM-11 are counted from the model's start state as
cycle 1, and a frame's first tile goes into buffer A (0).

PM-01, target alternates when none is shown (``ALTERNATE_WHEN_NONE_SHOWN``).
   With no buffer shown the target alternated, starting with A. After the first
   blanking take, frame 1 went into A and was abandoned before its last tile, frame 2
   went into B and became ready, and frame 3 restarted A and became ready too. The take
   showed A (frame 3), and the next take showed B (frame 2), an older frame after a
   newer one. The trace that rumur prints reaches two ready buffers by letting A settle
   later than B. A copy of the model in which a buffer settles before any other step
   and no stop occurs (not kept) found the path through the abandoned frame given here. The target is now
   buffer 0 whenever none is shown. Testbench case: enable a channel, and between two
   blankings send frame 1 cut short before its last tile, then frames 2 and 3 complete.
   The display must show frame 2, frame 3 must be dropped, and no later frame may be
   older than one shown before it.

PM-02, outstanding counted from the address handshake (``COUNT_FROM_ISSUE``).
   All tiles of frame 1 were accepted and their CRC stores completed while none of the
   frame's bursts had been issued on AXI. With nothing counted, A became ready and could
   be shown before its data was in memory. Bursts are now counted from their first
   accepted beat. Testbench case: hold ``axi_awready`` low from just before the last beat
   of a frame, so that the frame's last bursts are still in the write-back when its last
   CRC store completes, and keep it low past the next start of vertical blanking. The
   buffer must stay complete (BUFFERS register) and must not be taken at that blanking.

PM-03, free at the error response (``FREE_ON_ERROR_RESPONSE``).
   The first tile of frame 1 got SLVERR and A became free at once while the tile's CRC
   store was still in flight and the rest of the frame was still to be written into
   it. The buffer now stays writing or complete, marked bad, until its frame has ended
   and everything is back, and then becomes free. Testbench case: SLVERR on the first
   burst of a frame's first tile. ``fault_memory`` rises at once, the buffer becomes free
   only after the frame's last response and last CRC store, the display keeps the frame
   it shows, and the next frame is shown normally.

PM-04, drain without the CRC stores (``DRAIN_IGNORES_CRC``).
   A tile's write response had returned while its CRC store was still pending, and a
   disable then found the channel drained and reset it. The store completed afterwards
   for a free buffer. The drain now also waits for the channel's CRC stores. Testbench
   case: with the NoC answering writes at its shortest latency, disable a channel at the
   last beat of a tile, and again with a reference read delaying the store, then
   re-enable it. The next frame must be shown with no CRC fault, and where the testbench
   watches the table, no store may complete after the channel reset.

PM-05, drain without the re-fetch reads (``DRAIN_IGNORES_READS``).
   A re-fetch read of the shown buffer was outstanding when a disable found no write
   in flight, so the channel reset freed the buffer with its read still outstanding.
   The drain now waits for the channel's re-fetch reads. Testbench case: disable a
   channel, and in another run assert its pixel reset alone, while segment reads are
   outstanding and the NoC's read latency is stretched. An AXI protocol checker must see
   every read response taken, and the channel must restart cleanly.

PM-06, take at once at the start of blanking (``TAKE_IGNORES_READS``).
   A was shown, the re-fetch had read its first tile and asked for the second, and the
   blanking take showed A again and restarted the scan at the first tile. The second
   tile's data then arrived as the first tile of the new scan. With a ready buffer the
   take would also have freed A, which could then be written with its read still
   outstanding. The take now waits for the re-fetch reads, and the re-fetch issues none
   between the start of blanking and the take. Testbench case: stretch the read latency
   so that a segment read is outstanding at the start of vertical blanking (this also
   underflows), once with a ready buffer and once without. The next frame must start
   with its own first segment, and no write may go to a buffer while a read of it is
   outstanding.

PM-07, back-to-back frames restart a complete buffer (``RESTART_COMPLETE``).
   Frame 1 was complete in A with its responses and CRC stores pending when frame 2
   started, and the rule treated the complete buffer like a writing one. Without the
   ownership check, frame 1's last CRC store then completed for a buffer that was
   writing frame 2, and its last-CRC flag would have let frame 2 become ready before its
   own last store. The settled rule drops frame 2 (Design review, SR-04). Testbench
   case: start frame N+1 while frame N's last write responses are held back. Frame N+1
   must be dropped (the frames-dropped count of BUFFERS rises by one) and frame N shown.

PM-08, the writer overwrites a ready buffer (``OVERWRITE_READY``).
   This is the rule from before the design review (Design review, DR-01). A frame
   start with a ready target restarted it, so the ready frame was lost before it was
   shown. Testbench case:
   the DR-01 run, with each start of frame about 1 ms before a blanking, counting
   distinct frames at the lane.

PM-09, overlapped stores (``OVERLAP_STORES``).
   With the three-cycle store of the first model, this rule let a new store read its
   word in the merge cycle of the store ahead. Two stores to one word one cycle apart
   then lost the first CRC. The RTL's two-cycle store has no merge cycle, so the variant
   now takes a new store in the write cycle of the store ahead (``store_ready`` from
   ``pending`` alone). That store reads after the write, so no CRC is lost, which a copy
   without the wait bound (not kept) confirmed. The port is busy in every cycle
   instead. With A shown and B written, a store was taken in cycle 16 and a reference
   request for A was raised at the same edge. It waited through the store's read (17)
   and write (18), in which the next store was taken, and was refused again in that
   store's read cycle 19, past its bound of two cycles. The variant now expects this failure. The wrapper
   takes no store while it writes. Testbench case: a wrapper-level test that presents
   stores in every cycle it can and holds a reference request, which must be granted
   within two cycles, and stores to two slots of one word taken back to back, with the
   word read back.

PM-10, store done at acceptance (``DONE_AT_ACCEPT``).
   The variant loads ``store_done`` from ``store_accept`` instead of ``write_phase``.
   The first store of a frame was taken in cycle 4 and was seen as done in cycle 5,
   its read cycle, while its word was written only at the end of cycle 6. For a
   frame's last tile the last-CRC flag would be set in the write cycle, and the buffer
   would settle and could be taken at the same edge that writes its last word. Done
   comes from a register loaded by the write. Testbench case: an assertion that
   ``store_done_last`` rises only in the cycle after a write of the store's word.

PM-11, merge from the hold register (``MERGE_FROM_HOLD``).
   This variant was written with the two-cycle store to show what the multiplexer of
   the SRAM wrapper guards against. The write cycle merges the hold register instead of
   the SRAM output. The hold register loads the SRAM output at the end of the cycle
   that passes it on, so in a store's write cycle it still holds the word of the read
   before. Tile 0 of A read word 0 in cycle 5 and wrote it in cycle 6. Tile 1, in the
   same word, was taken in cycle 7 and read word 0 in cycle 8. Its write in cycle 9
   merged the word from cycle 5, and the CRC of tile 0 was lost, which the check at the
   settle of A found. In the RTL ``read_last`` is set in every write cycle, because the
   store read in the cycle before, so the write takes the SRAM output. Testbench case:
   the back-to-back stores to one word of PM-09, where the second write must keep the
   first CRC.

Decisions of the modeller
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - question
     - choice and reason
   * - target when no buffer is shown
     - Buffer 0 (PM-01). The alternation gained at most one frame after a restart.
   * - both buffers ready
     - Cannot happen with the settled target rule. For the alternation that was tried,
       the lowest-numbered buffer was taken.
   * - error response
     - The frame is bad, the buffer goes free at the point where it would have become
       ready (PM-03). A restart keeps the bad mark. Clearing it at a restart also passes
       the model (checked once on a copy), but keeping it needs no extra logic and drops
       at most one more frame after a memory fault.
   * - counting bursts
     - From the first accepted beat to the response (PM-02), in order of acceptance.
   * - last CRC store
     - A flag carried with the last tile's store, not a count of stores.
   * - drain
     - Also waits for CRC stores and re-fetch reads (PM-04, PM-05). In the model takes
       and reads may go on while the channel drains, which also covers the plan's drain
       in which reads stop (Saury-SCMP plan, Channel restart).
   * - take and re-fetch reads
     - The take waits for outstanding reads (PM-06), rather than letting late data be
       dropped and a freed buffer be written while it is read.
   * - enable while draining
     - Acted on once the channel is stopped.
   * - frame start and take together
     - The handover model tries both orders. The pipeline model applies the take first.
   * - SRAM timing
     - As in the RTL, the SRAM's read data pass the hold multiplexer and the slot merge
       and go to the SRAM's write data in the cycle after the read, so a store takes two
       cycles with no merge register. The first model had a merge register and a
       three-cycle store. Whether this path meets the 0.888 ns cycle is a question for
       timing, not for the model.
   * - arbitration
     - As in the RTL, a store holds the port only in its read and write cycles, and a
       reference read uses any other cycle, the one in which a store is taken included.
       One store at a time with no bypass (PM-09, PM-11), since tiles are thousands of
       cycles apart.
   * - store done
     - Registered at the write edge (PM-10). The last-CRC flag follows one edge later.
   * - take and reference reads
     - As in the RTL, the take does not wait for reference reads. A reference read
       checks its buffer at its SRAM read, where the buffer must be shown, and the
       response register only has to take the data of that read.
   * - size
     - The handover model at 3 tiles and 3 entries, where an abandoned frame can leave
       two tiles in flight and the response limit stalls the write-back. It runs in
       under 10 s, so nothing was cut.
   * - abstraction
     - Current-frame bits instead of frame numbers, one write per tile, one channel, no
       core reset, unbounded delays.

Open points and weaknesses
--------------------------

* Under the settled rules every take takes the ready buffer, so the bounded progress
  counter never counts. A deliberately broken take (in a copy, not kept) made it fire.
  The progress check that does the work is that a ready frame is never freed or
  overwritten before it was shown.
* The liveness properties hold in the sense of rumur (a good state can still be
  reached), not that it is always reached. With the environment always able to act, the
  deadlock check alone would find nothing.
* The handover model has no time, so the assumption that a take ends before the next
  blanking is argued from the NoC's read latency, not checked. It is left to the
  testbench case of PM-06.
* The response FIFO on the shared AXI port and the interleaving of four channels are
  not modelled. They are left to the testbench's four-channel workload run (Design
  review, DR-05).
* The interface specification (Saury-SCMP interface, Requests that meet) says that
  when a CRC store and a reference read meet, the store goes first and the read waits.
  The RTL grants the read first when both arrive at an idle wrapper, and the store
  reads one cycle later. The two touch different halves of the table, so only the
  order differs, and the specification should state the RTL's order.
* The path from the SRAM's output through the hold multiplexer and the slot merge to
  the SRAM's write data lies within one cycle. The model cannot judge its timing.
* That the link sender's last reference request for a frame comes before the take
  that frees its buffer rests on the timing of the link, the partition and the display.
  Neither model checks it. A late request would read a free buffer, and if the next
  frame had already stored that tile's CRC, the partition would raise a false CRC
  fault.
* The write-back's store register has no stall, and the model assumes that no tile's
  CRC arrives while it holds a store that is not taken. This is argued from the time
  between tiles, not checked.
* The handover model describes rules, not RTL, and the RTL must be checked against
  them by the testbench cases above. The pipeline model follows the RTL of the
  signature table wrapper, its SRAM wrapper, and the buffer manager's settle, take and
  frame start as they stand (read for this model). The stream intake and the link
  sender are reduced to the inputs described above.
