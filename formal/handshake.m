-- Profile handshake between mapper, local modem and far-end demapper.

-- SIZES AND SWITCHES
-- Frame numbers are kept as distances from the next frame to be sent, so the
-- model has no counter to wrap. A distance of -1 stands for any frame already
-- sent, which is enough because no live switch frame is ever in the past.
const
  PROFILES: 2;
  LEAD: 3;                 -- switch frame ahead of the confirm
  MIN_ANNOUNCE: 2;         -- latest frame for the accept, counted back from N
  LOCAL_BAD_MAX: 1;        -- consecutive headers corrupted on the modem link
  OLD_RULE: false;         -- modem switches on its own accept, no cancel
  DROP_LATE_ANSWER: true;  -- modem drops an unsent answer once N passes or is cancelled
  LINK_LOSS: true;         -- radio outages and link reports
  HOST_FORCE: true;        -- host forced steps
  LIST_LOCK: true;         -- host marks the top profile's list unusable
  CHECK_LIVENESS: true;

type
  Profile: 0..PROFILES-1;
  Dist: -1..LEAD;
  Seq: 0..1;
  Kind: enum { REQUEST, CONFIRM, ACCEPT, REJECT, CANCEL, LINK_DOWN, LINK_UP };
  Word: record
    valid: boolean;
    seq: Seq;
    kind: Kind;
    profile: Profile;
    dist: Dist;
  end;
  Phase: enum { IDLE, CONFIRMED, ANNOUNCED };
  Source: enum { FROM_MODEM, FROM_HOST };

var
  -- control word channels
  to_modem: Word;
  to_fpga: Word;
  modem_rx_seq: Seq;
  fpga_rx_seq: Seq;

  -- handshake logic
  current: Profile;
  phase: Phase;
  target: Profile;
  target_source: Source;
  switch_dist: Dist;
  want_valid: boolean;
  want: Profile;
  want_source: Source;
  cancel_pending: boolean;
  cancel_dist: Dist;
  abandoned_valid: boolean;
  abandoned_dist: Dist;
  refuse_pending: boolean;
  refuse_profile: Profile;
  link_seen_up: boolean;
  usable: boolean;         -- run list of the top profile usable at both ends

  -- local modem
  radio: Profile;
  open_valid: boolean;     -- a confirm received and not yet settled
  open_profile: Profile;
  open_dist: Dist;
  accepted: boolean;
  committed: boolean;      -- announcing header seen, peer told
  answer_pending: boolean;
  answer_kind: Kind;
  answer_dist: Dist;
  request_pending: boolean;
  request_profile: Profile;
  link_pending: boolean;
  link_up_report: boolean;
  local_bad_run: 0..LOCAL_BAD_MAX;

  -- radio and far end
  radio_up: boolean;
  far_current: Profile;
  far_pending: boolean;
  far_next: Profile;
  far_dist: Dist;

-- HELPERS
function step_back(d: Dist): Dist;
begin
  if d <= 0 then return -1; end;
  return d - 1;
end;

function carries_dist(w: Word): boolean;
begin
  return w.kind = CONFIRM | w.kind = CANCEL | w.kind = ACCEPT
         | (w.kind = REJECT & !isundefined(w.dist));
end;

procedure clear_word(var w: Word);
begin
  w.valid := false;
  undefine w.kind;
  undefine w.profile;
  undefine w.dist;
end;

-- Both sequence numbers go back to 1 once a word is acknowledged. Only whether
-- they differ matters, so this merges states that differ in nothing else.
procedure settle(var w: Word; var rx_seq: Seq);
begin
  clear_word(w);
  w.seq := 1;
  rx_seq := 1;
end;

procedure age(valid: boolean; var d: Dist);
begin
  if valid then d := step_back(d); end;
end;

procedure close_open();
begin
  open_valid := false;
  accepted := false;
  committed := false;
  undefine open_profile;
  undefine open_dist;
end;

procedure drop_answer();
begin
  answer_pending := false;
  undefine answer_kind;
  undefine answer_dist;
end;

procedure end_switch();
begin
  phase := IDLE;
  undefine target;
  undefine target_source;
  undefine switch_dist;
end;

procedure take_want();
begin
  want_valid := false;
  undefine want;
  undefine want_source;
end;

procedure post_want(p: Profile; s: Source);
begin
  want_valid := true;
  want := p;
  want_source := s;
end;

procedure send(var w: Word; k: Kind; p: Profile; d: Dist);
begin
  assert !w.valid "word overwritten before its acknowledge";
  w.valid := true;
  w.seq := 1 - w.seq;
  w.kind := k;
  w.profile := p;
  w.dist := d;
end;

procedure abandon();
begin
  abandoned_valid := true;
  abandoned_dist := switch_dist;
  if !OLD_RULE then
    cancel_pending := true;
    cancel_dist := switch_dist;
  end;
  if !want_valid then post_want(target, target_source); end;
  end_switch();
end;

-- START
startstate
begin
  clear_word(to_modem);
  clear_word(to_fpga);
  to_modem.seq := 1;
  to_fpga.seq := 1;
  modem_rx_seq := 1;
  fpga_rx_seq := 1;

  current := 0;
  end_switch();
  take_want();
  cancel_pending := false;
  undefine cancel_dist;
  abandoned_valid := false;
  undefine abandoned_dist;
  refuse_pending := false;
  undefine refuse_profile;
  link_seen_up := true;
  usable := true;

  radio := 0;
  close_open();
  drop_answer();
  request_pending := false;
  undefine request_profile;
  link_pending := false;
  undefine link_up_report;
  local_bad_run := 0;

  radio_up := true;
  far_current := 0;
  far_pending := false;
  undefine far_next;
  undefine far_dist;
end;

-- FRAME
-- One rule sends frame f through modem and radio to the far end. The header
-- can be lost on the modem link (bounded run) and on the radio (unbounded).
ruleset local_bad: boolean; far_bad: boolean do
rule "frame"
  !local_bad | local_bad_run < LOCAL_BAD_MAX
==>
var
  frame_profile: Profile;
  announce: boolean;
  expected: Profile;
begin
  -- mapper
  if phase = ANNOUNCED & switch_dist = 0 then
    current := target;
    end_switch();
  end;
  frame_profile := current;
  announce := phase = ANNOUNCED;

  -- modem reads the header
  if local_bad then
    local_bad_run := local_bad_run + 1;
  else
    local_bad_run := 0;
    if announce then
      if !(open_valid & accepted & open_dist = switch_dist & open_profile = target) then
        error "header announces a switch the modem never accepted";
      end;
      committed := true;
    end;
  end;

  -- modem radio
  if open_valid & open_dist <= 0 then
    if committed then radio := open_profile; end;
    close_open();
  end;
  if DROP_LATE_ANSWER & answer_pending & answer_dist <= 0 then
    drop_answer();
  end;
  assert radio = frame_profile "radio profile differs from the frame";

  -- far end
  if radio_up then
    if far_pending & far_dist <= 0 then
      far_current := far_next;
      far_pending := false;
      undefine far_next;
      undefine far_dist;
    end;
    if far_bad then
      expected := far_current;
      if expected != frame_profile then
        -- frame length disagrees, the frame is discarded and the length wins
        far_current := frame_profile;
      end;
    else
      far_current := frame_profile;
      if announce then
        if far_pending & (far_next != target | far_dist != switch_dist) then
          error "announced switch changed at the far end";
        end;
        far_pending := true;
        far_next := target;
        far_dist := switch_dist;
      end;
    end;
  end;

  -- frame counter advances
  age(phase != IDLE, switch_dist);
  age(cancel_pending, cancel_dist);
  age(abandoned_valid, abandoned_dist);
  age(open_valid, open_dist);
  age(answer_pending, answer_dist);
  age(far_pending, far_dist);
  age(to_modem.valid & carries_dist(to_modem), to_modem.dist);
  age(to_fpga.valid & carries_dist(to_fpga), to_fpga.dist);
  if abandoned_valid & abandoned_dist < 0 then
    abandoned_valid := false;
    undefine abandoned_dist;
  end;

  -- accept deadline
  if phase = CONFIRMED then
    if OLD_RULE then
      if switch_dist <= 0 then abandon(); end;
    else
      if switch_dist < MIN_ANNOUNCE then abandon(); end;
    end;
  end;
end;
end;

-- HANDSHAKE LOGIC
rule "start switch"
  phase = IDLE & want_valid & !to_modem.valid & !cancel_pending & !refuse_pending & link_seen_up
==>
begin
  if want = current then
    take_want();
  elsif want = PROFILES-1 & !usable then
    if want_source = FROM_MODEM then
      refuse_pending := true;
      refuse_profile := want;
    end;
    take_want();
  else
    assert radio = current "switch confirmed before the last one took effect at the modem";
    phase := CONFIRMED;
    target := want;
    target_source := want_source;
    switch_dist := LEAD;
    take_want();
    send(to_modem, CONFIRM, target, switch_dist);
  end;
end;

rule "send cancel"
  cancel_pending & !to_modem.valid
==>
begin
  send(to_modem, CANCEL, 0, cancel_dist);
  undefine to_modem.profile;
  cancel_pending := false;
  undefine cancel_dist;
end;

rule "send refusal"
  refuse_pending & !cancel_pending & !to_modem.valid
==>
begin
  send(to_modem, REJECT, refuse_profile, 0);
  undefine to_modem.dist;
  refuse_pending := false;
  undefine refuse_profile;
end;

ruleset p: Profile do
rule "host forces profile"
  HOST_FORCE & !(want_valid & want = p & want_source = FROM_HOST)
==>
begin
  post_want(p, FROM_HOST);
end;
end;

rule "host marks top list unusable"
  LIST_LOCK & usable
==>
begin
  usable := false;
end;

rule "host releases top list"
  !usable
==>
begin
  usable := true;
end;

rule "word reaches FPGA"
  to_fpga.valid & to_fpga.seq != fpga_rx_seq
==>
begin
  fpga_rx_seq := to_fpga.seq;
  switch to_fpga.kind
  case REQUEST:
    -- a request for the profile already confirmed is answered by that confirm
    if phase != IDLE & target = to_fpga.profile then
      if want_valid then take_want(); end;
    else
      post_want(to_fpga.profile, FROM_MODEM);
    end;
  case ACCEPT, REJECT:
    if phase = CONFIRMED & to_fpga.dist = switch_dist then
      if to_fpga.kind = REJECT then
        end_switch();
      elsif target = PROFILES-1 & !usable then
        abandon();
      else
        phase := ANNOUNCED;
      end;
    elsif to_fpga.dist = -1 | (abandoned_valid & to_fpga.dist = abandoned_dist) then
      -- answer to an abandoned switch frame
    else
      error "FPGA got an answer for a switch frame it never confirmed";
    end;
  case LINK_DOWN:
    link_seen_up := false;
  case LINK_UP:
    link_seen_up := true;
  else
    error "FPGA got a word only the FPGA sends";
  end;
end;

rule "acknowledge reaches modem"
  to_fpga.valid & to_fpga.seq = fpga_rx_seq
==>
begin
  settle(to_fpga, fpga_rx_seq);
end;

-- LOCAL MODEM
rule "word reaches modem"
  to_modem.valid & to_modem.seq != modem_rx_seq
==>
begin
  modem_rx_seq := to_modem.seq;
  switch to_modem.kind
  case CONFIRM:
    if open_valid & accepted & open_dist >= 0 then
      error "confirm arrived while an accepted switch is open";
    end;
    if answer_pending then
      error "confirm arrived before the modem answered the last one";
    end;
    open_valid := true;
    open_profile := to_modem.profile;
    open_dist := to_modem.dist;
    accepted := false;
    committed := false;
    answer_pending := true;
    undefine answer_kind;
    answer_dist := to_modem.dist;
  case CANCEL:
    if open_valid & open_dist = to_modem.dist then
      if committed & !OLD_RULE then
        error "announced switch cancelled";
      end;
      close_open();
      if DROP_LATE_ANSWER & answer_pending & answer_dist = to_modem.dist then
        drop_answer();
      end;
    elsif to_modem.dist != -1 then
      error "cancel for a switch frame the modem does not hold";
    end;
  case REJECT:
    -- a refused request leaves the radio as it is, in every modem state
  else
    error "modem got a word only the modem sends";
  end;
end;

rule "acknowledge reaches FPGA"
  to_modem.valid & to_modem.seq = modem_rx_seq
==>
begin
  settle(to_modem, modem_rx_seq);
end;

ruleset accept: boolean do
rule "modem answers confirm"
  answer_pending & isundefined(answer_kind)
==>
begin
  if accept then
    answer_kind := ACCEPT;
    if open_valid then
      accepted := true;
      if OLD_RULE then committed := true; end;
    end;
  else
    answer_kind := REJECT;
  end;
end;
end;

rule "modem sends"
  !to_fpga.valid & ((answer_pending & !isundefined(answer_kind)) | link_pending | request_pending)
==>
begin
  if answer_pending & !isundefined(answer_kind) then
    send(to_fpga, answer_kind, 0, answer_dist);
    undefine to_fpga.profile;
    drop_answer();
  elsif link_pending then
    if link_up_report then
      send(to_fpga, LINK_UP, 0, 0);
    else
      send(to_fpga, LINK_DOWN, 0, 0);
    end;
    undefine to_fpga.profile;
    undefine to_fpga.dist;
    link_pending := false;
    undefine link_up_report;
  else
    send(to_fpga, REQUEST, request_profile, 0);
    undefine to_fpga.dist;
    request_pending := false;
    undefine request_profile;
  end;
end;

ruleset p: Profile do
rule "modem requests profile"
  p != radio & !request_pending
==>
begin
  request_pending := true;
  request_profile := p;
end;
end;

rule "radio fails"
  LINK_LOSS & radio_up
==>
begin
  radio_up := false;
  link_pending := true;
  link_up_report := false;
end;

rule "radio returns"
  !radio_up
==>
begin
  radio_up := true;
  link_pending := true;
  link_up_report := true;
end;

-- PROPERTIES
invariant "announced switch is held by the modem"
  phase = ANNOUNCED -> (open_valid & accepted & open_dist = switch_dist & open_profile = target);

liveness "handshake can go quiet"
  !CHECK_LIVENESS | phase = IDLE & !want_valid & !to_modem.valid & !to_fpga.valid & !open_valid
  & !answer_pending & !cancel_pending & !refuse_pending;

liveness "top profile can be reached"
  !CHECK_LIVENESS | current = PROFILES-1 & radio = PROFILES-1;

liveness "first profile can be reached"
  !CHECK_LIVENESS | current = 0 & radio = 0 & far_current = 0;

cover "switch announced" phase = ANNOUNCED;
cover "late accept abandons the switch" abandoned_valid;
cover "cancel on the wire" to_modem.valid & to_modem.kind = CANCEL;
cover "refusal on the wire" !LIST_LOCK | (to_modem.valid & to_modem.kind = REJECT);
cover "announced switch during an outage" !LINK_LOSS | (phase = ANNOUNCED & !radio_up);
cover "far end behind the mapper" !LINK_LOSS | far_current != current;
