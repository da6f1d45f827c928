-- ---------------------------------------------------------------------------
-- bank_swap.m  Bank ownership of one lane's pair
-- ---------------------------------------------------------------------------

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  WORDS        : 2;         -- words per bank
  COUNT_MAX    : 2;         -- saturating count per word
  START_EDGE   : 5;         -- scanner's first read, after the marker's port edge
  SUBFRAME_MIN : START_EDGE + WORDS;   -- shortest subframe that swaps

type
  Bank         : 0..1;
  WordIndex    : 0..WORDS - 1;
  Progress     : 0..WORDS;
  Count        : 0..COUNT_MAX;
  Delay        : 0..START_EDGE - 2;
  Span         : 0..SUBFRAME_MIN + 1;

  Unit         : enum { Nobody, Lane, Scanner };
  Decision     : enum { Open, Swap, Hold, Ignore };
  Fate         : enum { Pending, Keep, Drop };
  LaneMode     : enum { Closed, Filling, Dropping };
  SequenceMode : enum { AfterReset, Idle, Armed, Running, Overrun };
  ScanMode     : enum { Waiting, Scanning, Clearing };
  Order        : enum { ClearBoth, ScanOne };

  PortUsers    : array [Bank] of Unit;
  PortWords    : array [Bank] of WordIndex;

  -- port and transport registers
  Sample : record
    valid      : boolean;
    marker     : boolean;
    word       : WordIndex;
    fate       : Fate;      -- reference: outcome under the overrun rule
    bank       : Bank;      -- reference: bank of a kept event
  end;

  -- sequencer to scanner
  ScanOrder : record
    order      : Order;
    bank       : Bank;      -- scan only
  end;

  -- address, read and count registers
  Entry : record
    valid      : boolean;
    bank       : Bank;
    word       : WordIndex;
  end;

var

  -- banks and port selects
  memory       : array [Bank] of array [WordIndex] of Count;
  owner_a      : array [Bank] of Unit;
  owner_b      : array [Bank] of Unit;

  -- lane
  port         : Sample;
  transport    : Sample;
  address      : Entry;
  read         : Entry;
  count        : Entry;
  lane_mode    : LaneMode;
  lane_bank    : Bank;

  -- sequencer
  sequence     : SequenceMode;
  start_held   : boolean;
  scan_pending : boolean;
  fill_bank    : Bank;
  start_delay  : Delay;
  start_bank   : Bank;

  -- scanner
  scan_mode    : ScanMode;
  scan_bank    : Bank;
  next_read    : Progress;
  next_clear   : Progress;

  -- messages, each present for one cycle
  to_lane      : Decision;
  to_scanner   : ScanOrder;
  to_sequencer : boolean;

  -- reference for the checks, not hardware
  expected     : array [Bank] of array [WordIndex] of Count;
  rule_bank    : Bank;
  rule_fate    : Fate;
  since_swap   : Span;      -- edges since the last swapping marker

-- ---------------------------------------------------------------------------
-- Functions and procedures
-- ---------------------------------------------------------------------------

function other(bank : Bank) : Bank;
begin
  return 1 - bank;
end;

function increment(value : Count) : Count;
begin
  if value = COUNT_MAX then
    return COUNT_MAX;
  endif;
  return value + 1;
end;

procedure empty_entry(var entry : Entry);
begin
  undefine entry;
  entry.valid := false;
end;

procedure use_port(var users : PortUsers; var words : PortWords;
                   owner : Unit; user : Unit; bank : Bank; word : WordIndex);
begin
  assert owner = user "port used by a unit that does not own it";
  assert users[bank] = Nobody "two units on one port in one cycle";
  users[bank] := user;
  words[bank] := word;
end;

procedure take_bank(bank : Bank);
begin
  for w : WordIndex do
    assert memory[bank][w] = 0 & !isundefined(expected[bank][w])
      "swap into a bank not yet fully cleared";
    assert expected[bank][w] = 0 "swap into a bank that holds counted events";
  endfor;
  assert owner_a[bank] = Lane & owner_b[bank] = Lane
    "swap into a bank whose ports are not with the lane";
end;

procedure decide_swap();
begin
  if !isundefined(since_swap) then
    assert since_swap >= SUBFRAME_MIN "swap after a subframe shorter than the scan";
    cover "swap after the shortest subframe" since_swap = SUBFRAME_MIN;
  endif;
  since_swap := 0;
  to_lane := Swap;
  scan_pending := true;
  start_bank := fill_bank;
  start_delay := START_EDGE - 2;
  fill_bank := other(fill_bank);
  sequence := Running;
end;

-- ---------------------------------------------------------------------------
-- One clock edge
-- ---------------------------------------------------------------------------

procedure edge(sample : Sample; start : boolean);
var
  decision     : Decision;
  scan_start   : ScanOrder;
  scan_done    : boolean;
  users_a      : PortUsers;
  users_b      : PortUsers;
  words_a      : PortWords;
  words_b      : PortWords;
  next_address : Entry;
  clear_due    : boolean;
  old_write    : boolean;
begin

  -- messages sent at the previous edge
  undefine decision;
  if !isundefined(to_lane) then
    decision := to_lane;
  endif;
  scan_start := to_scanner;
  scan_done := to_sequencer;
  undefine to_lane;
  undefine to_scanner;
  to_sequencer := false;

  for b : Bank do
    users_a[b] := Nobody;
    users_b[b] := Nobody;
  endfor;
  undefine words_a;
  undefine words_b;

  -- scanner start and read
  if !isundefined(scan_start.order) then
    if scan_mode != Waiting then
      error "scanner started while busy";
    endif;
    switch scan_start.order
    case ScanOne:
      scan_mode := Scanning;
      scan_bank := scan_start.bank;
      next_read := 0;
      owner_a[scan_bank] := Scanner;
      owner_b[scan_bank] := Scanner;
    case ClearBoth:
      scan_mode := Clearing;
      for b : Bank do
        owner_b[b] := Scanner;
      endfor;
    endswitch;
    next_clear := 0;
  endif;

  clear_due := scan_mode = Scanning & next_clear < next_read;
  if scan_mode = Scanning & next_read < WORDS then
    use_port(users_a, words_a, owner_a[scan_bank], Scanner, scan_bank, next_read);
    assert !isundefined(expected[scan_bank][next_read])
      "scanned word was never cleared";
    assert memory[scan_bank][next_read] = expected[scan_bank][next_read]
      "scanned word differs from the events of its subframe";
    next_read := next_read + 1;
  endif;

  -- lane decision at the marker's address stage
  if transport.marker then
    if isundefined(decision) then
      error "marker reached the lane without a decision";
    endif;
    switch lane_mode
    case Closed:
      switch decision
      case Ignore:
      case Open:
        take_bank(lane_bank);
        lane_mode := Filling;
      else
        error "closed lane got a swap or hold";
      endswitch;
    case Filling, Dropping:
      switch decision
      case Swap:
        lane_bank := other(lane_bank);
        take_bank(lane_bank);
        lane_mode := Filling;
      case Hold:
        lane_mode := Dropping;
      else
        error "running lane got an open or ignore";
      endswitch;
    endswitch;
  elsif !isundefined(decision) then
    error "decision reached the lane without a marker";
  endif;

  -- lane address stage and port A
  empty_entry(next_address);
  if transport.valid then
    if lane_mode = Filling then
      assert transport.fate = Keep & transport.bank = lane_bank
        "event counted in another subframe";
      if !(count.valid & count.bank = lane_bank & count.word = transport.word) then
        use_port(users_a, words_a, owner_a[lane_bank], Lane, lane_bank, transport.word);
      else
        cover "port A held off by the collision guard" true;
      endif;
      assert !isundefined(expected[lane_bank][transport.word])
        "event counted in a bank that was never cleared";
      expected[lane_bank][transport.word] :=
        increment(expected[lane_bank][transport.word]);
      next_address.valid := true;
      next_address.bank := lane_bank;
      next_address.word := transport.word;
    else
      assert transport.fate = Drop "event of an open subframe dropped";
    endif;
  endif;

  -- port B: lane write
  old_write := count.valid & count.bank != lane_bank;
  if count.valid then
    use_port(users_b, words_b, owner_b[count.bank], Lane, count.bank, count.word);
    memory[count.bank][count.word] := increment(memory[count.bank][count.word]);
  endif;

  -- port B: scanner clear, one edge after its read
  if clear_due then
    use_port(users_b, words_b, owner_b[scan_bank], Scanner, scan_bank, next_clear);
    memory[scan_bank][next_clear] := 0;
    expected[scan_bank][next_clear] := 0;
    next_clear := next_clear + 1;
  endif;

  -- port B: clearing pass after reset, both banks at once
  if scan_mode = Clearing then
    for b : Bank do
      use_port(users_b, words_b, owner_b[b], Scanner, b, next_clear);
      memory[b][next_clear] := 0;
      expected[b][next_clear] := 0;
    endfor;
    next_clear := next_clear + 1;
  endif;

  for b : Bank do
    if users_a[b] != Nobody & users_b[b] != Nobody then
      assert words_a[b] != words_b[b]
        "port A and port B access one word at the same edge";
    endif;
  endfor;

  -- scanner done after its last clear
  if scan_mode != Waiting & next_clear = WORDS then
    for b : Bank do
      owner_a[b] := Lane;
      owner_b[b] := Lane;
    endfor;
    scan_mode := Waiting;
    undefine scan_bank;
    undefine next_read;
    undefine next_clear;
    to_sequencer := true;
  endif;

  -- sequencer: done
  if scan_done then
    if sequence = AfterReset then
      if start_held then
        sequence := Armed;
      else
        sequence := Idle;
      endif;
      start_held := false;
    elsif scan_pending then
      scan_pending := false;
    else
      error "done without a scan or clearing pass in progress";
    endif;
  endif;

  -- sequencer: marker decision, one edge after the port samples it
  if port.marker then
    switch sequence
    case AfterReset, Idle:
      to_lane := Ignore;
      cover "marker during the clearing pass" sequence = AfterReset;
      cover "marker before a start" sequence = Idle;
    case Armed:
      to_lane := Open;
      sequence := Running;
    case Running:
      if scan_pending then
        to_lane := Hold;
        sequence := Overrun;
        cover "overrun marker" true;
      else
        decide_swap();
        cover "swap on the edge that the scan ends" scan_done;
      endif;
    case Overrun:
      if scan_pending then
        to_lane := Hold;
        cover "marker during an overrun" true;
      else
        decide_swap();
        cover "swap after an overrun" true;
      endif;
    endswitch;

    switch to_lane
    case Open:
      rule_fate := Keep;
    case Swap:
      rule_bank := other(rule_bank);
      rule_fate := Keep;
    case Hold, Ignore:
      rule_fate := Drop;
    endswitch;
    if port.valid then
      port.fate := rule_fate;
      if rule_fate = Keep then
        port.bank := rule_bank;
      endif;
    endif;
  endif;

  -- sequencer: scanner start
  if !isundefined(start_delay) then
    if start_delay = 0 then
      to_scanner.order := ScanOne;
      to_scanner.bank := start_bank;
      cover "old subframe written one edge before its scan" old_write;
      undefine start_delay;
      undefine start_bank;
    else
      start_delay := start_delay - 1;
    endif;
  endif;

  -- sequencer: start command
  if start then
    switch sequence
    case AfterReset:
      start_held := true;
      cover "start during the clearing pass" true;
    case Idle:
      sequence := Armed;
    else
      error "start command while a frame runs";
    endswitch;
  endif;

  if !isundefined(since_swap) & since_swap < SUBFRAME_MIN + 1 then
    since_swap := since_swap + 1;
  endif;

  -- shift
  count := read;
  read := address;
  address := next_address;
  transport := port;
  port := sample;
  if port.valid then
    if port.marker then
      port.fate := Pending;
    else
      port.fate := rule_fate;
    endif;
    if port.fate = Keep then
      port.bank := rule_bank;
    endif;
  endif;
end;

-- ---------------------------------------------------------------------------
-- Start state and inputs
-- ---------------------------------------------------------------------------

-- The sequencer's clear order is already on its way when reset ends.
startstate "reset"
begin
  for b : Bank do
    for w : WordIndex do
      memory[b][w] := COUNT_MAX;
    endfor;
    owner_a[b] := Lane;
    owner_b[b] := Lane;
  endfor;
  undefine expected;

  undefine port;
  port.valid := false;
  port.marker := false;
  transport := port;
  empty_entry(address);
  empty_entry(read);
  empty_entry(count);
  lane_mode := Closed;
  lane_bank := 0;

  sequence := AfterReset;
  start_held := false;
  scan_pending := false;
  fill_bank := 0;
  undefine start_delay;
  undefine start_bank;

  scan_mode := Waiting;
  undefine scan_bank;
  undefine next_read;
  undefine next_clear;

  undefine to_lane;
  undefine to_scanner;
  to_scanner.order := ClearBoth;
  to_sequencer := false;

  rule_bank := 0;
  rule_fate := Drop;
  undefine since_swap;
end;

ruleset marker : boolean; start : boolean do

  rule "no event"
    !start | ((sequence = AfterReset | sequence = Idle) & !start_held)
  ==>
  var sample : Sample;
  begin
    undefine sample;
    sample.valid := false;
    sample.marker := marker;
    edge(sample, start);
  end;

  ruleset word : WordIndex do
    rule "event"
      !start | ((sequence = AfterReset | sequence = Idle) & !start_held)
    ==>
    var sample : Sample;
    begin
      undefine sample;
      sample.valid := true;
      sample.marker := marker;
      sample.word := word;
      edge(sample, start);
    end;
  endruleset;

endruleset;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "scanner never reads the lane's bank"
  scan_mode = Scanning -> (scan_bank != lane_bank | lane_mode = Closed);

invariant "one scan at a time"
  scan_mode = Scanning -> scan_pending;

invariant "clearing only after reset"
  scan_mode = Clearing -> sequence = AfterReset;

liveness "clearing pass ends"
  sequence != AfterReset;

liveness "lane fills a subframe again"
  lane_mode = Filling;

liveness "every scan ends"
  scan_mode = Waiting & !scan_pending;
