-- ---------------------------------------------------------------------------
-- lane_rmw.m  Lane read-modify-write pipeline, cycle by cycle
-- ---------------------------------------------------------------------------

-- The port and transport registers are left out. They delay events and
-- markers alike, and with them the model ran for about eight minutes on two
-- threads. Inputs therefore enter at the address stage (edge 2). The scanner is
-- reduced to one check and clear of the finished bank at edge 5.

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  COUNT_MAX    : 3;         -- 2-bit saturating counts
  ADDRESS_EDGE : 2;         -- swap, in edges after the marker's port edge
  SCAN_EDGE    : 5;         -- scanner's first read

type
  Bank         : 0..1;
  Word         : scalarset(2);
  Half         : scalarset(2);
  Count        : 0..COUNT_MAX;
  Data         : array [Half] of Count;
  Age          : ADDRESS_EDGE..SCAN_EDGE;
  Distance     : 1..3;

-- ---------------------------------------------------------------------------
-- Pipeline registers
-- ---------------------------------------------------------------------------

  -- event and marker leaving the transport stage
  Sample : record
    valid    : boolean;
    marker   : boolean;
    word     : Word;
    half     : Half;
  end;

  -- address and read stages
  Access : record
    valid    : boolean;
    bank     : Bank;
    word     : Word;
    half     : Half;
    match    : array [Distance] of boolean;   -- writes 1 to 3 events ahead
    data     : Data;        -- read stage only
  end;

  -- count and history registers
  Write : record
    valid    : boolean;
    bank     : Bank;
    word     : Word;
    data     : Data;
  end;

var
  memory     : array [Bank] of array [Word] of Data;
  expected   : array [Bank] of array [Word] of Data;
  owned      : array [Bank] of boolean;
  dout       : Data;
  address    : Access;
  read       : Access;
  count      : Write;
  history    : array [1..2] of Write;
  active     : Bank;
  age        : Age;         -- edges since the last marker's port edge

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

function same_word(valid : boolean; bank_a : Bank; word_a : Word;
                   bank_b : Bank; word_b : Word) : boolean;
begin
  return valid & bank_a = bank_b & word_a = word_b;
end;

procedure empty_access(var stage : Access);
begin
  undefine stage;
  stage.valid := false;
end;

procedure empty_write(var entry : Write);
begin
  undefine entry;
  entry.valid := false;
end;

-- ---------------------------------------------------------------------------
-- One clock edge
-- ---------------------------------------------------------------------------

procedure edge(transport : Sample);
var
  next_active  : Bank;
  next_address : Access;
  next_dout    : Data;
  next_count   : Write;
  base         : Data;
  old          : Bank;
  enable       : boolean;
begin

  -- scanner takes the finished bank
  if age = SCAN_EDGE - 1 then
    old := other(active);
    for w : Word do
      for h : Half do
        assert memory[old][w][h] = expected[old][w][h]
          "finished bank differs from the true count when the scanner starts";
        memory[old][w][h] := 0;
        expected[old][w][h] := 0;
      endfor;
    endfor;
    owned[old] := false;
  endif;

  -- swap at the marker's address stage
  next_active := active;
  if transport.marker then
    next_active := other(active);
    assert !owned[next_active] "swap into a bank that is still being scanned";
    owned[next_active] := true;
  endif;

  -- address stage and port A
  empty_access(next_address);
  undefine next_dout;
  if transport.valid then
    next_address.valid := true;
    next_address.bank := next_active;
    next_address.word := transport.word;
    next_address.half := transport.half;
    next_address.match[1] := same_word(address.valid, address.bank, address.word,
                                       next_active, transport.word);
    next_address.match[2] := same_word(read.valid, read.bank, read.word,
                                       next_active, transport.word);
    next_address.match[3] := same_word(count.valid, count.bank, count.word,
                                       next_active, transport.word);

    -- MEN is held low when port B writes this word at the same edge, because
    -- the macro has no conflict handling; the word comes from history 2.
    enable := !next_address.match[3];
    cover "port A held off by the collision guard" !enable;
    if enable then
      assert owned[next_active] "lane read from a bank it does not own";
      assert !same_word(count.valid, count.bank, count.word, next_active, transport.word)
        "port A and port B access one word at the same edge";
      next_dout := memory[next_active][transport.word];
    endif;
  endif;

  -- port B write of the count register
  if count.valid then
    assert owned[count.bank] "lane write into a bank it does not own";
    memory[count.bank][count.word] := count.data;
  endif;

  -- increment stage
  empty_write(next_count);
  if read.valid then
    if read.match[1] then
      base := count.data;
    elsif read.match[2] then
      base := history[1].data;
    elsif read.match[3] then
      base := history[2].data;
    else
      base := read.data;
    endif;
    for h : Half do
      assert base[h] = expected[read.bank][read.word][h]
        "word seen by the increment differs from the true count";
    endfor;
    cover "bypass from the count register" read.match[1];
    cover "bypass from history 1" !read.match[1] & read.match[2];
    cover "bypass from history 2" !read.match[1] & !read.match[2] & read.match[3];
    cover "newest of three matches" read.match[1] & read.match[2] & read.match[3];
    cover "same word of the other bank in flight"
      count.valid & count.bank != read.bank & count.word = read.word;
    cover "increment of a saturated count" base[read.half] = COUNT_MAX;

    next_count.valid := true;
    next_count.bank := read.bank;
    next_count.word := read.word;
    next_count.data := base;
    next_count.data[read.half] := increment(base[read.half]);
    assert next_count.data[read.half] >= base[read.half] "count wrapped";
    if expected[read.bank][read.word][read.half] < COUNT_MAX then
      expected[read.bank][read.word][read.half] :=
        expected[read.bank][read.word][read.half] + 1;
    endif;
  endif;

  -- shift
  history[2] := history[1];
  history[1] := count;
  count := next_count;
  read := address;
  read.data := dout;
  address := next_address;
  dout := next_dout;
  active := next_active;

  if transport.marker then
    age := ADDRESS_EDGE;
  elsif age < SCAN_EDGE then
    age := age + 1;
  endif;
end;

-- ---------------------------------------------------------------------------
-- Start state and inputs
-- ---------------------------------------------------------------------------

startstate "after clearing pass"
begin
  for b : Bank do
    for w : Word do
      for h : Half do
        memory[b][w][h] := 0;
        expected[b][w][h] := 0;
      endfor;
    endfor;
  endfor;
  owned[0] := true;
  owned[1] := false;
  undefine dout;
  empty_access(address);
  empty_access(read);
  empty_write(count);
  empty_write(history[1]);
  empty_write(history[2]);
  active := 0;
  age := SCAN_EDGE;
end;

-- A marker may swap only after the previous scan has taken its bank, so
-- markers are at least four edges apart. Overruns are left to bank_swap.m.
ruleset marker : boolean do

  rule "no event"
    !marker | age = SCAN_EDGE
  ==>
  var sample : Sample;
  begin
    undefine sample;
    sample.valid := false;
    sample.marker := marker;
    edge(sample);
  end;

  ruleset word : Word; half : Half do
    rule "event"
      !marker | age = SCAN_EDGE
    ==>
    var sample : Sample;
    begin
      sample.valid := true;
      sample.marker := marker;
      sample.word := word;
      sample.half := half;
      edge(sample);
    end;
  endruleset;

endruleset;

-- ---------------------------------------------------------------------------
-- Invariants
-- ---------------------------------------------------------------------------

invariant "drained bank holds the true count"
  (!address.valid & !read.valid & !count.valid)
  -> forall b : Bank do forall w : Word do forall h : Half do
       memory[b][w][h] = expected[b][w][h]
     endforall endforall endforall;

invariant "lane owns its active bank"
  owned[active];
