Protocol models
===============

The frame-buffer handover of a display channel and the read-modify-write of its
signature table are model-checked in Murphi before their RTL is written. The handover
model works at the level of messages between the write-back, the buffer manager, the
memory and the display. The pipeline model follows the signature table wrapper cycle
by cycle. Both are checked with rumur 2025.02.02 (Debian package ``rumur``) on four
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

Signature table wrapper:

#. CRC slot ``tile mod 8`` of word ``buffer x 128 + tile / 8`` holds a tile's CRC.
#. A CRC store takes three cycles. The word is read in the first cycle, its data
   arrive in the second and are merged with the CRC into a register, and the merged
   word is written in the third.
#. The SRAM port goes, in this order, to the write of the store in progress, to the
   read of a new store, and to a reference read.
#. The wrapper works on one store at a time. A new store waits in the write-back's
   store register until the previous store's write cycle has passed. There is no
   bypass.
#. A reference read may use any cycle that no store needs, the merge cycle included,
   so it waits at most two cycles.
#. The store-done signal is a register loaded on the edge that writes the word, so it
   is first seen in the cycle after the write. The last-CRC flag is set from it.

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
words can follow each other, and a store can meet a reference read. One rule firing is one core clock edge. In each cycle the inputs are
chosen freely: a stream event (nothing, a tile's last beat, or a frame start), a start
of blanking, and a reference read request for a word of the shown buffer. The
write-back and buffer manager are cut down to what drives the table (target rule,
restart and drop, complete at the last tile, ready at the last store's done, the take
waiting for reference reads). A take and a frame start in one cycle are applied in
that order, as the interface document (Saury-SCMP interface, Requests that meet)
states.

Registers of the wrapper in the model: the store register (written by the write-back
at a tile's last beat, held until the wrapper takes it), the merge stage, the write
stage with the merged word, the SRAM read-data register with the request that owns it,
the done register and the reference request with its wait count. A slot holds the
same current-frame bit as in the handover model.

Checks: no CRC is lost or overwritten by a stale merge (checked at the last store's
done and as an invariant of ready and shown buffers), reference data hold every CRC of
the shown frame and come from a shown buffer, a reference read never meets a store in
flight to its buffer (that read would see a half-written word), store done is raised
only after its write cycle, a reference read waits at most two cycles, no store is in
flight to a ready or shown buffer, and liveness that every store can complete and a new
frame can become ready. Seven cover points must be reached, among them a store meeting
a reference read, two stores to one word in a row, and a reference read that waits its
full two cycles.

The model leaves out write responses, errors, the drain and the channel reset (all in
the handover model), the re-fetch's data reads, and CRC values. Stores may come in
every cycle, where real tiles of one channel are at least 3,072 cycles apart (768
beats at one beat every four cycles), so the stall of a second store is checked but
never taken in real traffic.

Results
-------

Run from the checkout::

   $ model/murphi/run.sh
   handover: PASS, 575596 states, 3084848 rules fired in 8s (wall 10 s, 4 threads), 8 rule variants fail as expected
   rmw_pipeline: PASS, 1203 states, 18540 rules fired in 0s (wall 3 s, 4 threads), 2 rule variants fail as expected

The wall time includes generating and compiling the checker, and the checker's own
time varied between 6 and 8 s over the runs. The script generates C with
``rumur --threads 4``, compiles it with ``cc -O2 -mcx16 ... -lpthread`` and runs it
under a limit of 300 s. It then builds every rule variant (a constant of the model set
to true) and requires that variant to fail with the property it was written for. It
exits non-zero when rumur, cc or timeout is missing, a model does not compile, a
property fails, a cover point is not reached, a run times out or a variant does not
fail. Each of these outcomes was produced once on a broken copy of the files. All
output goes to ``build/murphi``.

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
     - 6 to 8 s
     - no error
   * - rmw_pipeline
     - 2 x 2 x 2 table
     - 1,203
     - 18,540
     - under 1 s
     - no error

Neither model had to be cut down. Other sizes were run once by hand and are not part
of the script: the handover model at 2 tiles, 2 writes and 2 stores (67,152 states,
under 1 s) and at 4, 4 and 4 (3,784,976 states, 55 s, 225 MB), and the pipeline model
with a 2 x 3 x 3 table (3,755 states, under 1 s), all with no error.

Counterexamples and testbench cases
-----------------------------------

Each case below is a rule that the model was run with, the failure that rumur
reported, and the rule that replaced it. The constant named in each case brings the
old rule back, and the run script checks that it still fails. rumur searches on four
threads, so the length of a trace can change from run to run, but the failing property
does not. Each case is also a testbench case that the RTL must pass.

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

PM-09, overlapped stores without a bypass (``OVERLAP_STORES``).
   A new store could read its word in the merge cycle of the store ahead. Two stores to
   the same word came one cycle apart, the second read the word before the first wrote
   it, and its write put the old value back into the first store's slot. The first CRC
   was lost, which the check at the last store's done found. Overlapped stores also keep
   the port busy in every cycle. A copy with the lost-CRC checks taken out (not kept)
   showed a reference read waiting past its bound of two cycles. The wrapper now holds
   one store at a time. Testbench case: a wrapper-level test that presents
   stores to two slots of one word on consecutive cycles, and reads the word back.

PM-10, store done at acceptance (``DONE_AT_ACCEPT``).
   The wrapper raised store done in the cycle it took the store, so done was seen two
   cycles before the word was written. With the one-cycle latencies of the buffer
   manager and the take, no stale reference read followed in the model, but only
   those latencies kept it safe. Done now comes from a register loaded by the write.
   Testbench case: an assertion in the testbench that store done is seen only in the
   cycle after a write of the store's word.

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
     - The SRAM's read data go straight into the merge register, as is usual at a
       0.888 ns cycle, rather than through the merge to the SRAM's inputs in the same
       cycle. A store therefore takes three cycles and leaves its middle cycle to
       reference reads.
   * - arbitration
     - A store goes before a reference read, as the interface document states, and a
       store in progress writes before a new one reads. One store at a time with no
       bypass (PM-09), since stores of a channel are thousands of cycles apart.
   * - store done
     - Registered at the write edge (PM-10).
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
* Both models describe rules, not RTL. The RTL must be checked against these rules by
  the testbench cases above.
