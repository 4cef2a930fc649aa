Queue pointer pipeline
======================

The Ethernet queues are eight rings in the 32 MB SDRAM, one per class. A queue manager in `core_clk` owns every ring pointer and every occupancy count. It sends write and read commands to the SDRAM controller in `mem_clk` and learns from it when a write has reached the memory and when read data has come back. The pipeline below was model-checked in `formal/queue.m` before its RTL was written, and it contains exactly the stalls and bypasses listed here.

Rings and tables
----------------

Each ring holds 2,048 slots of 2 KB, and a slot holds one frame of up to 2,000 bytes with its length, class and port in the first word. A slot is always in exactly one state, and it moves through the states in this order only.

.. list-table:: Slot states
   :header-rows: 1

   * - State
     - Entered when
     - Left when
   * - free
     - read data of the slot has all returned
     - stage 2 allocates it to an admitted frame
   * - being written
     - allocated
     - the write completion returns and stage 2 commits it
   * - committed
     - committed
     - stage 2 issues its read
   * - being read
     - read issued
     - its read data has returned and stage 2 releases it

The queue table has one entry per queue. The total occupancy is a separate register.

.. list-table:: Queue table
   :header-rows: 1

   * - Field
     - Width
     - Meaning
     - Changed by
   * - `write`
     - 12 bits
     - next slot to allocate, with a wrap bit
     - enqueue
   * - `commit`
     - 12 bits
     - next slot whose write completion is awaited
     - commit
   * - `read`
     - 12 bits
     - next slot to read
     - dequeue
   * - `used`
     - 12 bits
     - slots allocated and not yet released, 0 to 2,048
     - enqueue (+1), release (-1)
   * - total occupancy
     - 15 bits
     - sum of `used` over the queues, 0 to 16,384
     - enqueue, release

For every queue `read <= commit <= write` holds in ring order, and `write - read <= used`. The slots between `write - used` and `read` are being read.

Pipeline
--------

Four kinds of operation share one two-stage pipeline, one operation per cycle.

.. list-table:: Operations
   :header-rows: 1

   * - Operation
     - Source
     - Stage 2 action
   * - commit
     - head of the write-completion FIFO
     - checks that the slot is `commit`, then advances `commit`
   * - release
     - head of the read-data FIFO (last word)
     - decrements `used` and the total
   * - dequeue
     - scheduler
     - issues a read of slot `read` and advances `read`, or cancels
   * - enqueue
     - receive FIFO with a complete frame
     - admits and allocates slot `write`, issues its write, or refuses

Stage 0 selects one operation in the fixed order commit, release, dequeue, enqueue. Stage 1 reads the table entry of its queue. Stage 2 computes the new entry, writes it back at the end of its cycle and pushes any command into the command FIFO. The total occupancy register is read and written in stage 2 only.

The scheduler is strict priority. It picks the highest class whose `read` differs from `commit` in the table as written, without looking at the operations in stages 1 and 2.

Stalls and bypasses
-------------------

These are the only hazard measures, and the model shows each one to be needed.

- Read-after-write bypass. When stage 1 reads the entry of the queue that stage 2 is writing in the same cycle, it takes stage 2's result instead of the table. Without it two enqueues of one queue in consecutive cycles allocate the same slot.
- Commit stall. Stage 2 cancels a dequeue whose `read` equals `commit` after the bypass, and returns its prefetch credit. The scheduler looked at the table before the operations in flight had written it, so it can select a queue whose last committed frame has just been taken. Without the cancel the read passes the commit pointer and reads a slot that is still being written.
- Command credit. Stage 0 selects a dequeue or an enqueue only when the command FIFO has room for it and for the operation now in stage 1.
- Prefetch credit. Stage 0 selects a dequeue only when the frames in the prefetch FIFO plus the reads issued and not yet returned are fewer than two.
- Admission is decided in stage 2 from the bypassed `used` and the total register. A frame is admitted when `used` is below 2,048 and the total is below the threshold of its class. An admitted frame always gets its slot in the same cycle, so it is never discarded afterwards.

Commit and release need no stall. Commits arrive in write order, because the controller keeps its writes in order, and the commit stage checks the slot against `commit` so that any other order is caught as an error.

Memory side
-----------

The controller takes commands from one FIFO. A write returns a completion, with its queue and slot, once its last burst has been issued. A read returns its data words, and its queue and slot with the last word. Completions and read data cross into `core_clk` through separate FIFOs, so the core can see read data before an older completion, and the model allows either order.

Reads ahead of queued writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write whose data is not yet in the controller's write-data FIFO is set aside in a write queue, and a read from the command FIFO may then go ahead of it. The controller keeps three orders:

- writes leave in the order they were taken, so completions still arrive in write order;
- reads leave in the order they were taken, so read data of one ring still arrives in ring order;
- no write passes a read, because the commands behind a read stay in the command FIFO until the read goes.

A read is held back only by a queued write of its own slot. The queue manager never gives the controller such a read. A slot is read only once it is committed, it is committed only when its completion has returned, and the completion leaves the controller only after the last burst of the write. By the time a read reaches the controller, the write of its slot has therefore left the write queue. A later write of the same slot needs the slot released, which needs this read's data, so it cannot be queued ahead of the read either. The controller's own slot check is a guard for other users and never acts for the queue unit.

The model gives the controller this freedom at the smallest size at which a read can meet a queued write: a command FIFO of two entries in which a read may go ahead of one write before it, unless that write is for the same slot. The write before the read stands for the write queue. The model checks, besides the properties below, that no read ever waits behind a queued write of its own slot. It passes with the same 238,049 states as with commands in order. In 4,560 of them a read waits behind a write and may go ahead, and every state that this reaches is one that the queue manager also reaches by issuing the read before the write. Reordering by the controller therefore adds nothing that the pipeline does not already meet.

The rule that makes this safe is the late completion. In a copy where the controller may send a write's completion as soon as it holds the write (`EARLY_DONE`, completions still in write order), the model fails after eight steps with ``SDRAM write into a slot not being written``. The first write of queue 0 completes early, a second write fills the command FIFO, the queue manager commits slot 0, and the write then reaches the memory in a committed slot, which a read could already have passed. The full command FIFO holds the dequeue back, so the ownership check at the memory fires before any read is issued.

We also saw the new invariant fail by hand, in a copy with `EARLY_DONE` and the ownership check at the memory relaxed to accept a committed slot. After nine steps (518 states) the read of slot 0 waits in the command FIFO behind that slot's queued write. The controller's slot check still keeps it there, so the data checks pass, and the invariant is the only check that sees it.

A reset of `mem_clk` alone declares every ring lost.

- The reset handshake of each crossing FIFO holds both sides not ready and clears both pointer sets, so no command, completion or read word from before the reset is delivered after it.
- The queue manager empties stages 1 and 2 and the prefetch FIFO, counts every allocated frame and every frame in the prefetch FIFO as dropped, and clears every table entry and the total.
- It selects nothing until the FIFOs are ready again, and it may take an enqueue in the first cycle after.

Models
------

.. list-table:: Model runs (`make model`)
   :header-rows: 1

   * - Run
     - Settings
     - Result
     - States
     - Time
   * - `queue`
     - full pipeline with memory resets, reads ahead of queued writes
     - pass
     - 238,049
     - 5 s
   * - `queue-liveness`
     - no memory reset
     - pass
     - 238,049
     - 10 s
   * - `queue-no-bypass`
     - `BYPASS` off
     - counterexample, expected
     - 19
     - below 1 s
   * - `queue-no-commit-check`
     - `COMMIT_CHECK` off
     - counterexample, expected
     - 542
     - below 1 s
   * - `queue-half-reset`
     - `FULL_RESET` off
     - counterexample, expected
     - 273
     - below 1 s
   * - `queue-early-completion`
     - `EARLY_DONE` on
     - counterexample, expected
     - 174
     - below 1 s

Times are measured as in the Profile handshake note, section Models, with two threads for a pass run and a limit of 300 s.

A memory reset restarts the frame numbers with the rings, and renumbers any stale read word with them. The checks only compare frame numbers with each other, so this leaves nothing out. A full reset then returns the model to its start state, and `queue` reaches exactly the states of `queue-liveness`.

The model uses two queues of two slots, command, completion and read-data FIFOs of two entries, a prefetch credit of two and a threshold of three slots for the low class. One rule is one `core_clk` edge with every stage moving at once. One rule is one `mem_clk` command, and a memory reset is a third rule. A frame may arrive and the mapper may pop in any core cycle, and either return FIFO may hide its head for a cycle to stand for synchronizer delay.

It checks that:

- every slot change starts from the state listed above (ownership);
- the SDRAM writes only slots being written and reads only slots being read, and never a slot lost in a reset;
- the read returns the frame written to that slot (data);
- frames of each queue reach the prefetch FIFO in arrival order (order);
- the pointers keep their ring order and no FIFO overflows;
- with no memory reset, every queue can drain and the top queue can deliver from every state (liveness), and there is no deadlock.

Left out of the model:

- frame lengths, bursts and word counts, since a command moves one whole frame;
- the eight-class threshold table, which is reduced to one limit for the low class;
- the reset's duration, which is taken in one step, so an access during reset is not exercised;
- the controller's refresh, bank interleaving and timing, which do not reorder commands, and a write queue deeper than one write;
- the liveness of queues across memory resets, because a reset empties every queue and would make it trivially true.

Directed tests
--------------

Each counterexample is kept in `tests/cases/queue/` in the scenario format of the profile handshake notes, written by `formal/trace2case.py`. A `core_cycle` step gives the arrival class (2 for none), whether each return FIFO shows its head and whether the mapper pops. `memory_cycle` and `memory_reset` are one controller command and one `mem_clk` reset. `read_ahead` is a read taken ahead of a queued write, and `early_completion` is the completion of a write that the controller still holds, which only the broken copy sends.

The queue manager testbench replays `early_completion` with the early completion step taken as no action and the read check of `queue-no-commit-check`, so it shows that no read of a slot is issued before its completion. The check that no completion leaves before the last WRITE of its slot has reached the SDRAM part is not written.

.. list-table:: Test plan
   :header-rows: 1

   * - Scenario
     - Replay in
     - Must show
   * - `no_bypass.case`
     - queue manager testbench
     - two class-0 frames in consecutive cycles get two different slots
   * - `read_passes_commit.case`
     - queue manager testbench with a slow completion
     - dequeue cancelled until the completion returns, no read of an unwritten slot
   * - `memory_reset_replay.case`
     - queue manager testbench, then top-level reset test
     - no completion from before the reset is seen, and all frames are counted as dropped
   * - `early_completion.case`
     - queue manager testbench, not yet replayed
     - no completion before the last WRITE of its slot, and no read of a slot before its completion
