Profile handshake
=================

A profile step is agreed between our handshake logic and the local modem over control words, announced to the far end in the radio frame headers, and taken by all three at one absolute frame number `N`. The mapper, the modem's radio and the far demapper must use the same profile for every frame. We checked the rules below with two Murphi models before any RTL was written (`formal/handshake.m` and `formal/runlist.m`), and several rules were changed by what the models found.

Control words
-------------

A control word is the K28.0 ordered set, an 8-bit sequence number, the message and a CRC-8. A word that fails its CRC is dropped without any reply.

- Each side has at most one word outstanding. It repeats that word every 8 us until it receives `ACK` with the same sequence number, and only then sends its next word.
- The sequence number advances by one for every new word. A receiver acts on a word only when its number differs from the last one it acted on, and acknowledges every copy it receives, so repeats are harmless.
- Words wait in a fixed order behind an outstanding word. The FPGA sends `CANCEL` first, then a refusal, then a new `CONFIRM`. The modem sends its answer first, then a link report, then a request.

Because each side waits for the acknowledge before it sends again, a word can never overtake an earlier one. The model relies on this to show that a `CANCEL(N)` always reaches the modem before the next `CONFIRM`.

.. list-table:: Messages
   :header-rows: 1

   * - Message
     - Sender
     - Contents
     - Meaning
   * - `REQUEST`
     - modem
     - profile
     - the radio wants this profile
   * - `CONFIRM`
     - FPGA
     - profile, `N`
     - the FPGA offers to step at frame `N`
   * - `ACCEPT`, `REJECT`
     - modem
     - `N`
     - answer to the `CONFIRM` for `N`
   * - `REJECT`
     - FPGA
     - profile
     - the request is refused and the host is interrupted
   * - `CANCEL`
     - FPGA
     - `N`
     - the FPGA abandons `N`
   * - `LINK_DOWN`, `LINK_UP`
     - modem
     - none
     - radio link state
   * - `ACK`
     - both
     - sequence number
     - stops the repeats of that word

Normal step
-----------

The FPGA holds one wanted profile. A `REQUEST` from the modem and a profile forced by the host both write it, and the latest write wins. A request for the profile that is already being confirmed is answered by that `CONFIRM` and is not stored. With no step in progress, a link reported up and no word outstanding, the FPGA takes the wanted profile and sends `CONFIRM(p, N)` with `N` equal to the current frame number plus `LEAD`.

The switch may be announced only once `ACCEPT(N)` has arrived, and only if it arrived before the header of frame `N - MIN_ANNOUNCE` was sent. From then on every header up to frame `N - 1` carries the announce flag, the next profile and `N`. An announced switch is never changed or cancelled. Frame `N` is built in the new profile and its header names it as current.

If the deadline passes without `ACCEPT(N)`, the FPGA abandons `N`, sends `CANCEL(N)`, and puts the profile back as the wanted one unless a newer request has arrived. A later `ACCEPT(N)` or `REJECT(N)` for an abandoned `N`, or for any `N` already passed, is acknowledged and ignored. `REJECT(N)` in time ends the step with no announcement.

The modem commits toward its own peer only after it has read a good header announcing `N`, and it switches its radio only at frame `N` of a switch it has committed to. `ACCEPT` alone never moves the radio. A switch frame that passes without an announcement is dropped by the modem. The modem also discards an answer it has not sent yet once its `N` has passed or `CANCEL(N)` has arrived.

The far demapper switches at `N` if it has received any one good header announcing it. A header that fails its CRC gives no information. Every profile has its own frame length. A frame whose header is lost is demapped with the profile of the last announced switch whose frame has passed, or of the last good `CUR` otherwise, when its length equals that profile's `P`. If the length equals another profile's `P` instead, the frame is demapped with that profile and counted, and the next frame with a lost header is again judged by the last announced switch or the last good `CUR`. A frame whose length matches no profile is dropped and counted.

A request into a profile whose run list is unusable or reported mismatched is refused. A modem request gets `REJECT(p)`, a host force gets only the interrupt. If the list of the target becomes unusable after `CONFIRM`, an `ACCEPT` that arrives later is treated as too late, so the step is cancelled. An announced step into it still goes ahead.

.. list-table:: Handshake figures
   :header-rows: 1

   * - Name
     - Design
     - Model
     - Derivation
   * - `LEAD`
     - 32 frames (4 ms)
     - 3
     - `N` is the frame of the `CONFIRM` plus `LEAD`
   * - `MIN_ANNOUNCE`
     - 16 frames (2 ms)
     - 2
     - latest `ACCEPT` is before frame `N - MIN_ANNOUNCE`
   * - word repeat
     - 8 us
     - every step
     - about 15 tries per frame
   * - bad headers in a row at the modem
     - at most 15
     - at most 1
     - below `MIN_ANNOUNCE`

`LEAD` must be at least `2 * MIN_ANNOUNCE - 1`. A second abandoned `N` then lies after the first one, so a late answer can never be mistaken for an answer to the newer `N`.

Link loss
---------

Loss of the radio link during a countdown changes nothing at the near end. The modem sends `LINK_DOWN`, an announced switch still takes effect at `N` in the mapper and the radio, and the FPGA confirms no new step until `LINK_UP` arrives. The far end sees no frames while the link is down. When frames return, it either hears a good header or takes the profile from the frame length, as above.

What the model found
--------------------

We kept a switch in the model for each rule that was added, so that every finding can be shown again.

- Old rule (`OLD_RULE`). The modem moved its radio at `N` once it had sent `ACCEPT(N)`. With the `ACCEPT` held back until after `N`, the FPGA never announced, kept sending the old profile and the radio had already moved. The checker reports "radio profile differs from the frame" in 10 steps. The switch-on-header rule and the `N - MIN_ANNOUNCE` deadline remove it.
- Answers outliving a cancel (`DROP_LATE_ANSWER`). The modem's `ACCEPT` for `N` waited behind an unacknowledged link report until `N` had passed, the FPGA cancelled `N` and sent a new `CONFIRM`, and the modem then held two answers at once. The modem now drops an unsent answer at `N` or on `CANCEL(N)`.
- Announcements lost on the modem link (`LOCAL_BAD_MAX`). If every announcing header is corrupted on the modem link, the modem never commits and frame `N` arrives in the new profile. No rule between the two ends can close this, so we set a limit instead. The modem link must deliver one good header in every `MIN_ANNOUNCE` frames, so the modem link is failed well before that by its loss-of-frame rule (four missing frames).
- A request for the profile already confirmed was at first stored again, which gave a second `CONFIRM` after the modem had rejected the first. No property failed, because the modem may answer again, but we now drop such a request so that the modem's latest word wins.

During development the model also flagged a refusal that its own bookkeeping did not expect (two requests for one unusable profile give two refusals). That was an error in the model and the check was removed, so no test came from it.

Run-list protection
-------------------

Each profile has one run list at each end, used by both the mapper and the demapper. A list that is active or pending in either direction cannot be written. Before the host rewrites list `p`, the following steps are taken.

1. The near end sets bit `p` in the unusable mask of its headers, refuses steps into `p`, and invalidates its own comparison of the far end's list `p`.
2. The far end sets bit `p` in the unusable-acknowledge mask of its own headers while it has seen the mark, refuses steps into `p` and has no switch into `p` pending. While the mark is seen it also treats its comparison of list `p` as a mismatch.
3. The near end ignores the acknowledge mask for `ECHO_WAIT` frames after setting the mark and clears its copy of it. It unlocks `p` on the first acknowledge seen after that, provided `p` is neither active nor pending locally.
4. The host writes the list and locks it. The list stays unusable for `HOLD` frames.

Each header carries the CRC of one list in rotation and a mismatch mask from comparing the far end's CRCs with the local lists. A comparison is only made against a header that marks the list usable and while the local list is locked, otherwise the bit reads as mismatch. A step into `p` is allowed only when `p` is usable at both ends and the far end reports it matching.

.. list-table:: Run-list figures
   :header-rows: 1

   * - Name
     - Design
     - Model
     - Derivation
   * - `HOLD`
     - 64 frames
     - 3
     - eight lists in rotation both ways, plus one round trip
   * - `ECHO_WAIT`
     - 32 frames
     - 2
     - headers take at most 10 frames each way (1 ms modem latency plus mapping and demapping), so 20 frames
   * - header delay
     - up to 10 frames
     - 1 frame
     - model headers arrive one step later or are lost

Three findings came from the run-list model.

- Old rule (only active and pending lists protected). The far host rewrote list 1 while the near end was already counting down into it, so the far end demapped frames with a list being rewritten.
- Hold time alone. The near end rewrote list 1 and locked it. The header that carried the far end's fresh comparison was lost, so when the hold ended the near end still held a report made against its old list, and it stepped into a list that differed at the two ends. One lost header is enough in the model, and in the design any loss longer than the margin of `HOLD` does the same. Invalidating the report at the mark removes it.
- Stale acknowledge. The acknowledge is a level in the far end's headers. After one rewrite the near end still held the acknowledge from it, marked the list again and unlocked at once, while the far end had already seen the list usable and started a step into it. Clearing the copy at the mark and ignoring it for a round trip removes this.

We also checked whether the near end must make its own comparison before a step. It need not. The acknowledge that unlocks a list arrives in the same header as the invalidated report, so the report cannot be stale once the list is usable again.

Models
------

.. list-table:: Model runs (`make model`)
   :header-rows: 1

   * - Run
     - Settings
     - Result
     - States
     - Time
   * - `handshake`
     - all actors, liveness off
     - pass
     - 5,411,100
     - 31 s
   * - `handshake-liveness`
     - no link loss
     - pass
     - 193,440
     - 3 s
   * - `handshake-old-rule`
     - `OLD_RULE`
     - counterexample, expected
     - 264
     - below 1 s
   * - `handshake-header-run`
     - `LOCAL_BAD_MAX` = 2
     - counterexample, expected
     - 1,311
     - below 1 s
   * - `handshake-late-answer`
     - `DROP_LATE_ANSWER` off
     - counterexample, expected
     - 15,778
     - below 1 s
   * - `runlist`
     - new rule
     - pass
     - 12,312
     - below 1 s
   * - `runlist-old-rule`
     - old rule
     - counterexample, expected
     - 795
     - below 1 s
   * - `runlist-hold-only`
     - no invalidation, no echo wait
     - counterexample, expected
     - 24,244
     - below 1 s
   * - `runlist-stale-echo`
     - no echo wait
     - counterexample, expected
     - 12,958
     - below 1 s

Times are wall clock with two threads for a pass run, as `make model` runs them on a shared machine, and the counterexample runs use one thread so that their traces repeat. `formal/run.sh` fails any run that takes more than 300 s, and the thread count (`THREADS` in `formal/Makefile`) is fixed so that this bound does not depend on the machine. The whole of `make model` took 82 s beside other jobs on a fifteen-core machine. Every run checks deadlock in Rumur's stuttering sense, and every cover in the model must be hit.

Both sequence numbers of a channel are set back to one value whenever a word is acknowledged, because the model only asks whether they differ. This leaves nothing out and divides the handshake states by four. It takes 58 s on one thread.

The handshake model checks these properties:

- the radio profile equals the profile of every frame the mapper sends;
- an announcement read by the modem names the switch the modem accepted, and the far end never hears two different announcements for one pending switch;
- the modem never receives `CONFIRM` while it holds an accepted switch, and the FPGA never confirms before the radio has taken the last step;
- a `CANCEL` never reaches a switch the modem has committed to;
- every message arrives in a state that expects it;
- from every state the handshake can go quiet, and both end profiles can be reached again (liveness, without link loss).

The run-list model checks that a profile-1 frame is never mapped or demapped with a list that is unlocked, that both ends hold the same list when it is used, and that every rewrite and a step into profile 1 can still complete from every state.

Left out of the models:

- Frame numbers are distances to the next frame, clamped at one past value, so counter wrap is not checked. Two profiles are used in the handshake run, one of which can be marked unusable.
- Liveness of the handshake is checked without radio outages. With outages it also passes (5,411,100 states), but it takes 101 s with two threads, three times the safety run, so it is kept out of `make model` to leave a margin under the limit.
- Each control word is delivered or lost as a whole, with no delay between sending and receiving. The headers of the handshake model reach the modem and the far end in the frame that carries them.
- The run-list model lets only end A step and only list 1 change. The other direction and the other lists follow by symmetry and are not run. Radio outages are not part of that model.
- Alarm handling, interrupts and the host's own retries are not modelled.

Directed tests
--------------

Every counterexample is kept as a scenario in `tests/cases/handshake/`. Each file is written by `formal/trace2case.py` from the Rumur trace, and `make -C formal cases` rewrites them all. `make model` fails if a fresh trace no longer matches its file.

A scenario file has one item per line:

- `run`, `settings` and `property` name the model run, the constants it changed and the property it broke;
- `step K EVENT [NAME=VALUE ...]` is one rule of the model with its parameters;
- an indented `VARIABLE VALUE` line gives a model variable after that step, and only changed variables are listed;
- `end` closes the file.

.. list-table:: Test plan
   :header-rows: 1

   * - Scenario
     - Replay in
     - Must show
   * - `old_rule_accept_lost.case`
     - handshake testbench with the modem model
     - `ACCEPT` held past `N - MIN_ANNOUNCE`, then `CANCEL(N)`, no step, radio unchanged
   * - `answer_outlives_cancel.case`
     - handshake testbench
     - late `ACCEPT` ignored, new `CONFIRM` accepted once
   * - `announcements_lost_on_modem_link.case`
     - top-level testbench
     - modem link declared failed before `N`, and the fault is counted
   * - `runlist_old_rule.case`
     - register test with two images
     - far rewrite of a pending list refused
   * - `runlist_stale_report.case`
     - top-level testbench with header errors
     - no step into list 1 until a fresh match is reported
   * - `runlist_stale_echo.case`
     - top-level testbench
     - second rewrite waits `ECHO_WAIT` frames for a new acknowledge

Wherever the model reads an event as `frame`, the testbench sends one radio frame with the header errors named by the parameters. The other events are a control word delivered, an acknowledge delivered, or a host or modem action, and they take the names of the model rules.
