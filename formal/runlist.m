-- Run-list write protection across the two ends of the hop.

-- SIZES AND SWITCHES
-- End A steps its mapper between profile 0 and profile 1, end B demaps. The
-- other direction stays on profile 0, so only list 1 can ever be rewritten.
-- Headers reach the far end one frame after they are sent, or are lost.
const
  LEAD: 2;                 -- announced switch frame ahead of the decision
  HOLD: 3;                 -- frames a relocked list stays unusable
  ECHO_WAIT: 2;            -- frames after marking before an echo counts
  OLD_RULE: false;         -- protect only active and pending lists
  INVALIDATE: true;        -- drop a comparison made against a marked list
  WAIT_ECHO: true;         -- ignore echoes for a round trip after marking

type
  Profile: 0..1;
  Version: 0..1;
  Lock: enum { USABLE, MARKED, UNLOCKED, HELD };
  Timer: 0..3;
  Dist: 0..LEAD;
  Header: record
    valid: boolean;        -- a frame is in flight and its header is good
    profile: Profile;      -- named by the frame length as well
    version: Version;      -- list the frame was built with (checked, not sent)
    unusable: boolean;
    echo: boolean;
    list_crc: Version;
    report_ok: boolean;
    announce: boolean;
    dist: Dist;
  end;
  EndState: record
    lock: Lock;
    version: Version;
    timer: Timer;
    far_unusable: boolean;
    far_echo: boolean;
    far_report_ok: boolean;  -- far end compared my list with its own
    report_ok: boolean;      -- my comparison of the far end's list
  end;

var
  a: EndState;
  b: EndState;
  a_current: Profile;
  a_pending: boolean;
  a_dist: Dist;
  b_current: Profile;
  b_pending: boolean;
  b_dist: Dist;
  to_b: Header;
  to_a: Header;

-- HELPERS
function a_into_one(): boolean;
begin
  return a_pending & a_current = 0;
end;

-- A echoes B's mark once it refuses steps into list 1 and has none pending
function a_echo(): boolean;
begin
  return a.far_unusable & !a_into_one();
end;

procedure set_timer(var e: EndState; t: Timer);
begin
  if t = 0 then undefine e.timer; else e.timer := t; end;
end;

procedure count_down(var e: EndState);
begin
  if !isundefined(e.timer) then
    if e.timer = 1 then
      undefine e.timer;
      if e.lock = HELD then e.lock := USABLE; end;
    else
      e.timer := e.timer - 1;
    end;
  end;
end;

procedure clear_header(var h: Header);
begin
  h.valid := false;
  undefine h.profile;
  undefine h.version;
  undefine h.unusable;
  undefine h.echo;
  undefine h.list_crc;
  undefine h.report_ok;
  undefine h.announce;
  undefine h.dist;
end;

procedure compare(var e: EndState; h: Header);
begin
  if INVALIDATE & (h.unusable | e.lock != USABLE & e.lock != HELD) then
    e.report_ok := false;
  else
    e.report_ok := h.list_crc = e.version;
  end;
end;

procedure hear(var e: EndState; h: Header);
begin
  e.far_unusable := h.unusable;
  if !(WAIT_ECHO & e.lock = MARKED & !isundefined(e.timer)) then
    e.far_echo := h.echo;
  end;
  e.far_report_ok := h.report_ok;
  compare(e, h);
end;

procedure mark(var e: EndState);
begin
  e.lock := MARKED;
  if INVALIDATE then e.report_ok := false; end;
  if WAIT_ECHO then
    set_timer(e, ECHO_WAIT);
    e.far_echo := false;
  end;
end;

procedure relock(var e: EndState);
begin
  if OLD_RULE then
    e.lock := USABLE;
  else
    e.lock := HELD;
    set_timer(e, HOLD);
  end;
end;

procedure init_end(var e: EndState);
begin
  e.lock := USABLE;
  e.version := 0;
  undefine e.timer;
  e.far_unusable := false;
  e.far_echo := false;
  e.far_report_ok := true;
  e.report_ok := true;
end;

startstate
begin
  init_end(a);
  init_end(b);
  a_current := 0;
  a_pending := false;
  undefine a_dist;
  b_current := 0;
  b_pending := false;
  undefine b_dist;
  clear_header(to_b);
  clear_header(to_a);
end;

-- FRAME
-- Each rule delivers the frames sent one step earlier and sends the next
-- pair. A header lost to CRC still leaves its frame, so the length is kept.
ruleset lose_to_b: boolean; lose_to_a: boolean do
rule "frame"
begin
  -- far end demaps the frame from A
  if !isundefined(to_b.profile) then
    if b_pending then
      if b_dist <= 1 then
        b_pending := false;
        undefine b_dist;
      else
        b_dist := b_dist - 1;
      end;
    end;
    b_current := to_b.profile;
    if to_b.profile = 1 then
      assert b.lock != UNLOCKED "far end demaps with a list being rewritten";
      assert b.version = to_b.version "far end demaps with a different list";
    end;
    if to_b.valid then
      hear(b, to_b);
      if to_b.announce then
        b_pending := true;
        b_dist := to_b.dist;
      end;
    end;
  end;
  if to_a.valid then hear(a, to_a); end;

  -- timers and countdowns
  count_down(a);
  count_down(b);

  -- mapper at A
  if a_pending & a_dist = 0 then
    a_current := 1 - a_current;
    a_pending := false;
    undefine a_dist;
  end;
  if a_current = 1 then
    assert a.lock != UNLOCKED "mapper uses a list being rewritten";
  end;

  -- headers out
  to_b.profile := a_current;
  to_b.version := a.version;
  to_b.valid := !lose_to_b;
  to_a.valid := !lose_to_a;
  if lose_to_b then
    undefine to_b.unusable; undefine to_b.echo; undefine to_b.list_crc;
    undefine to_b.report_ok; undefine to_b.announce; undefine to_b.dist;
  else
    to_b.unusable := !OLD_RULE & a.lock != USABLE;
    to_b.echo := a_echo();
    to_b.list_crc := a.version;
    to_b.report_ok := a.report_ok;
    to_b.announce := a_pending;
    if a_pending then to_b.dist := a_dist; else undefine to_b.dist; end;
  end;
  if lose_to_a then
    clear_header(to_a);
  else
    to_a.unusable := !OLD_RULE & b.lock != USABLE;
    to_a.echo := b.far_unusable;
    to_a.list_crc := b.version;
    to_a.report_ok := b.report_ok;
  end;

  if a_pending & a_dist > 0 then a_dist := a_dist - 1; end;
end;
end;

-- STEPS AT A
rule "A steps into profile 1"
  !a_pending & a_current = 0 & a.far_report_ok
  & (OLD_RULE & a.lock != UNLOCKED | !OLD_RULE & a.lock = USABLE & !a.far_unusable)
==>
begin
  a_pending := true;
  a_dist := LEAD;
end;

rule "A steps back to profile 0"
  !a_pending & a_current = 1
==>
begin
  a_pending := true;
  a_dist := LEAD;
end;

-- HOST REWRITES
ruleset side: 0..1 do
rule "host asks to rewrite list 1"
  (side = 0 & a.lock = USABLE) | (side = 1 & b.lock = USABLE)
==>
begin
  if side = 0 then mark(a); else mark(b); end;
end;

rule "list 1 unlocked"
  side = 0 & a.lock = MARKED & isundefined(a.timer) & (OLD_RULE | a.far_echo)
    & a_current != 1 & !a_into_one()
  | side = 1 & b.lock = MARKED & isundefined(b.timer) & (OLD_RULE | b.far_echo)
    & b_current != 1 & !(b_pending & b_current = 0)
==>
begin
  if side = 0 then a.lock := UNLOCKED; else b.lock := UNLOCKED; end;
end;

ruleset v: Version do
rule "host writes list 1"
  (side = 0 & a.lock = UNLOCKED & a.version != v)
  | (side = 1 & b.lock = UNLOCKED & b.version != v)
==>
begin
  if side = 0 then a.version := v; else b.version := v; end;
end;
end;

rule "host locks list 1"
  (side = 0 & a.lock = UNLOCKED) | (side = 1 & b.lock = UNLOCKED)
==>
begin
  if side = 0 then relock(a); else relock(b); end;
end;
end;

-- PROPERTIES
cover "step into profile 1 taken" a_current = 1 & b_current = 1;
cover "far list rewritten" b.version = 1;
cover "near list rewritten" a.version = 1;
cover "lists differ" a.version != b.version;

liveness "rewrites can finish" a.lock = USABLE & b.lock = USABLE;
liveness "profile 1 can be reached again" a_current = 1 & b_current = 1 & !a_pending;
