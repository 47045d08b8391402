const
  PIPES : 2;
  BANKS : 2;
  WORDS : 2;
  MODULUS : 2;
  LOAD : 3;                             -- requests in stages d+1 to d+6 together

  -- Plan rules. Each is changed only to replay the case it prevents.
  HISTORY : 2;                          -- entries of the bank write history
  DRAIN_FORWARD : true;                 -- the drain's zero write in its d+5 register is a bypass source

type
  pipe_t : scalarset(PIPES);
  bank_t : scalarset(BANKS);
  word_t : scalarset(WORDS);
  half_t : scalarset(2);
  value_t : 0..MODULUS - 1;
  age_t : 0..4;                         -- dispatches back to the youngest older write that hits, 0 for none
  halves_t : array [half_t] of value_t;

  -- Ghost field expect carries the value that sequential execution gives.
  pixel_t : record
    valid : boolean;
    bank : bank_t;
    word : word_t;
    half : half_t;
    expect : value_t;
    data : value_t;                     -- read data, then the sum
    hit : age_t;
  end;

  drain_t : record
    valid : boolean;
    bank : bank_t;
    word : word_t;
    expect : halves_t;
  end;

  write_t : record
    valid : boolean;
    word : word_t;
    zero : boolean;                     -- drain write of both halves
    half : half_t;
    value : value_t;
  end;

  port_t : record
    valid : boolean;
    word : word_t;
    drain : boolean;
  end;

var
  -- pipe registers by stage, d+1 to d+5
  multiply : array [pipe_t] of pixel_t;
  address : array [pipe_t] of pixel_t;
  read_data : array [pipe_t] of pixel_t;
  accumulate : array [pipe_t] of pixel_t;
  result : array [pipe_t] of pixel_t;

  -- drain requests by stage, d+1 to d+5
  drain : array [1..5] of drain_t;

  -- bank side
  read_port : array [bank_t] of port_t;
  write_port : array [bank_t] of write_t;
  history : array [bank_t] of array [0..1] of write_t;
  macro_out : array [bank_t] of halves_t;
  memory : array [bank_t] of array [word_t] of halves_t;

  golden : array [bank_t] of array [word_t] of halves_t;

-- FUNCTIONS

function hits(w : write_t; word : word_t; half : half_t) : boolean;
begin
  return w.valid & w.word = word & (w.zero | w.half = half);
end;

function pixel_hits(p : pixel_t; bank : bank_t; word : word_t; half : half_t) : boolean;
begin
  return p.valid & p.bank = bank & p.word = word & p.half = half;
end;

function drain_hits(d : drain_t; bank : bank_t; word : word_t) : boolean;
begin
  return d.valid & d.bank = bank & d.word = word;
end;

function pipe_write(p : pixel_t) : write_t;
var w : write_t;
begin
  undefine w;
  w.valid := true;
  w.word := p.word;
  w.zero := false;
  w.half := p.half;
  w.value := p.data;
  return w;
end;

function zero_write(d : drain_t) : write_t;
var w : write_t;
begin
  undefine w;
  w.valid := true;
  w.word := d.word;
  w.zero := true;
  return w;
end;

function write_value(w : write_t) : value_t;
begin
  if w.zero then
    return 0;
  else
    return w.value;
  end;
end;

-- Youngest older write that the read sampled at d+2 missed, seen from d+3.
function hit_vector(p : pixel_t) : age_t;
begin
  for q : pipe_t do
    if pixel_hits(accumulate[q], p.bank, p.word, p.half) then
      return 1;
    end;
  end;
  if DRAIN_FORWARD & drain_hits(drain[4], p.bank, p.word) then
    return 1;
  end;
  for q : pipe_t do
    if pixel_hits(result[q], p.bank, p.word, p.half) then
      return 2;
    end;
  end;
  if drain_hits(drain[5], p.bank, p.word) then
    return 2;
  end;
  if hits(write_port[p.bank], p.word, p.half) then
    return 3;
  end;
  if HISTORY = 2 & hits(history[p.bank][0], p.word, p.half) then
    return 4;
  end;
  return 0;
end;

-- Bypass select at d+4: the hit vector names the register that now holds that write.
function bypass(p : pixel_t) : value_t;
var
  w : write_t;
begin
  undefine w;
  switch p.hit
  case 0:
    return p.data;
  case 1:
    for q : pipe_t do
      if result[q].valid & result[q].bank = p.bank then
        cover "bypass from a pipe result register" true;
        w := pipe_write(result[q]);
      end;
    end;
    if drain[5].valid & drain[5].bank = p.bank then
      cover "bypass from the drain's d+5 register" true;
      w := zero_write(drain[5]);
    end;
  case 2:
    cover "bypass from a bank port register" true;
    cover "bypass of a drain zero write from a bank port register" write_port[p.bank].zero;
    w := write_port[p.bank];
  case 3:
    cover "bypass from the first history entry" true;
    w := history[p.bank][0];
  case 4:
    cover "bypass from the second history entry" true;
    w := history[p.bank][1];
  end;
  assert hits(w, p.word, p.half) "bypass from a register that does not hold the write";
  return write_value(w);
end;

procedure idle_pixel(var p : pixel_t);
begin
  undefine p;
  p.valid := false;
end;

procedure idle_drain(var d : drain_t);
begin
  undefine d;
  d.valid := false;
end;

procedure idle_write(var w : write_t);
begin
  undefine w;
  w.valid := false;
end;

procedure idle_port(var r : port_t);
begin
  undefine r;
  r.valid := false;
end;

function in_flight() : boolean;
begin
  return exists p : pipe_t do
      multiply[p].valid | address[p].valid | read_data[p].valid | accumulate[p].valid | result[p].valid
    end
    | exists i : 1..5 do drain[i].valid end
    | exists b : bank_t do write_port[b].valid | read_port[b].valid end;
end;

-- Drain reads get no bypass, so no write to the word may be in the first four stages.
function drain_allowed(bank : bank_t; word : word_t) : boolean;
begin
  return forall p : pipe_t do
      !(multiply[p].valid & multiply[p].bank = bank & multiply[p].word = word)
      & !(address[p].valid & address[p].bank = bank & address[p].word = word)
      & !(read_data[p].valid & read_data[p].bank = bank & read_data[p].word = word)
      & !(accumulate[p].valid & accumulate[p].bank = bank & accumulate[p].word = word)
    end
    & forall i : 1..4 do !drain_hits(drain[i], bank, word) end;
end;

-- START

startstate
  for p : pipe_t do
    idle_pixel(multiply[p]);
    idle_pixel(address[p]);
    idle_pixel(read_data[p]);
    idle_pixel(accumulate[p]);
    idle_pixel(result[p]);
  end;
  for i : 1..5 do
    idle_drain(drain[i]);
  end;
  for b : bank_t do
    idle_port(read_port[b]);
    idle_write(write_port[b]);
    idle_write(history[b][0]);
    idle_write(history[b][1]);
    undefine macro_out[b];
    for w : word_t do
      for h : half_t do
        memory[b][w][h] := 0;
        golden[b][w][h] := 0;
      end;
    end;
  end;
end;

-- CLOCK CYCLE

function load() : 0..5 * PIPES + 5;
var n : 0..5 * PIPES + 5;
begin
  n := 0;
  for p : pipe_t do
    if multiply[p].valid then n := n + 1; end;
    if address[p].valid then n := n + 1; end;
    if read_data[p].valid then n := n + 1; end;
    if accumulate[p].valid then n := n + 1; end;
    if result[p].valid then n := n + 1; end;
  end;
  for i : 1..5 do
    if drain[i].valid then n := n + 1; end;
  end;
  return n;
end;

function touched(bank : bank_t; word : word_t; half : half_t) : boolean;
begin
  return exists p : pipe_t do
      pixel_hits(multiply[p], bank, word, half) | pixel_hits(address[p], bank, word, half)
      | pixel_hits(read_data[p], bank, word, half) | pixel_hits(accumulate[p], bank, word, half)
      | pixel_hits(result[p], bank, word, half)
    end
    | exists i : 1..5 do drain_hits(drain[i], bank, word) end
    | hits(write_port[bank], word, half);
end;

procedure clock(request : array [pipe_t] of pixel_t; drain_request : drain_t);
var
  next_multiply : array [pipe_t] of pixel_t;
  next_address : array [pipe_t] of pixel_t;
  next_read_data : array [pipe_t] of pixel_t;
  next_accumulate : array [pipe_t] of pixel_t;
  next_result : array [pipe_t] of pixel_t;
  next_drain : array [1..5] of drain_t;
  next_read_port : array [bank_t] of port_t;
  next_write_port : array [bank_t] of write_t;
  next_history : array [bank_t] of array [0..1] of write_t;
  next_macro_out : array [bank_t] of halves_t;
  keep : boolean;
begin
  -- macro read, sampled before the write of the same edge
  for bank : bank_t do
    undefine next_macro_out[bank];
    if read_port[bank].valid then
      cover "read and write of one word at one edge"
        write_port[bank].valid & write_port[bank].word = read_port[bank].word;
      next_macro_out[bank] := memory[bank][read_port[bank].word];
      if read_port[bank].drain then
        assert drain[2].valid & drain[2].bank = bank "drain read port out of step";
        assert memory[bank][read_port[bank].word] = drain[2].expect "drain reads a word with an older write missing";
      end;
    end;
  end;

  -- macro write and history
  for bank : bank_t do
    if write_port[bank].valid then
      if write_port[bank].zero then
        for half : half_t do
          memory[bank][write_port[bank].word][half] := 0;
        end;
      else
        memory[bank][write_port[bank].word][write_port[bank].half] := write_port[bank].value;
      end;
    end;
    next_history[bank][0] := write_port[bank];
    next_history[bank][1] := history[bank][0];
  end;

  -- write-back to the bank port registers
  for bank : bank_t do
    idle_write(next_write_port[bank]);
    for p : pipe_t do
      if result[p].valid & result[p].bank = bank then
        assert !next_write_port[bank].valid "bank write port given to two requesters";
        next_write_port[bank] := pipe_write(result[p]);
      end;
    end;
    if drain[5].valid & drain[5].bank = bank then
      assert !next_write_port[bank].valid "bank write port given to two requesters";
      next_write_port[bank] := zero_write(drain[5]);
    end;
  end;

  -- accumulate with bypass select
  for p : pipe_t do
    next_result[p] := accumulate[p];
    if accumulate[p].valid then
      next_result[p].data := (bypass(accumulate[p]) + 1) % MODULUS;
      assert next_result[p].data = accumulate[p].expect "sum differs from the sum of the dispatched increments";
      undefine next_result[p].hit;
      undefine next_result[p].expect;
    end;
  end;

  -- read data through the crossbar, hit vector
  for p : pipe_t do
    next_accumulate[p] := read_data[p];
    if read_data[p].valid then
      for q : pipe_t do
        assert q = p | !read_data[q].valid | read_data[q].bank != read_data[p].bank "read data returned to two pipes";
      end;
      next_accumulate[p].data := macro_out[read_data[p].bank][read_data[p].half];
      next_accumulate[p].hit := hit_vector(read_data[p]);
    end;
  end;

  -- read address to the bank port registers
  for bank : bank_t do
    idle_port(next_read_port[bank]);
    for p : pipe_t do
      if multiply[p].valid & multiply[p].bank = bank then
        assert !next_read_port[bank].valid "bank read port given to two requesters";
        next_read_port[bank].valid := true;
        next_read_port[bank].word := multiply[p].word;
        next_read_port[bank].drain := false;
      end;
    end;
    if drain[1].valid & drain[1].bank = bank then
      assert !next_read_port[bank].valid "bank read port given to two requesters";
      next_read_port[bank].valid := true;
      next_read_port[bank].word := drain[1].word;
      next_read_port[bank].drain := true;
    end;
  end;

  -- stages advance
  for p : pipe_t do
    next_read_data[p] := address[p];
    next_address[p] := multiply[p];
  end;
  for i := 5 to 2 by -1 do
    next_drain[i] := drain[i - 1];
  end;
  if next_drain[3].valid then
    undefine next_drain[3].expect;
  end;

  -- dispatch, and the sequential reference
  next_drain[1] := drain_request;
  if drain_request.valid then
    next_drain[1].expect := golden[drain_request.bank][drain_request.word];
    for half : half_t do
      golden[drain_request.bank][drain_request.word][half] := 0;
    end;
  end;
  for p : pipe_t do
    next_multiply[p] := request[p];
    if request[p].valid then
      golden[request[p].bank][request[p].word][request[p].half]
        := (golden[request[p].bank][request[p].word][request[p].half] + 1) % MODULUS;
      next_multiply[p].expect := golden[request[p].bank][request[p].word][request[p].half];
    end;
  end;

  -- history entries that no read in flight can still need
  for bank : bank_t do
    for i : 0..1 do
      if next_history[bank][i].valid then
        keep := false;
        for p : pipe_t do
          if next_accumulate[p].valid & next_accumulate[p].bank = bank
             & next_accumulate[p].word = next_history[bank][i].word then
            keep := true;
          end;
          if i = 0 & next_read_data[p].valid & next_read_data[p].bank = bank
             & next_read_data[p].word = next_history[bank][i].word then
            keep := true;
          end;
        end;
        if !keep then
          idle_write(next_history[bank][i]);
        end;
      end;
    end;
  end;

  multiply := next_multiply;
  address := next_address;
  read_data := next_read_data;
  accumulate := next_accumulate;
  result := next_result;
  drain := next_drain;
  read_port := next_read_port;
  write_port := next_write_port;
  history := next_history;
  macro_out := next_macro_out;

  -- A half with nothing in flight behaves the same at any value, so both copies restart at zero.
  for bank : bank_t do
    for word : word_t do
      for half : half_t do
        if memory[bank][word][half] = golden[bank][word][half] & !touched(bank, word, half) then
          memory[bank][word][half] := 0;
          golden[bank][word][half] := 0;
        end;
      end;
    end;
  end;
end;

function pixel_request(bank : bank_t; word : word_t; half : half_t) : pixel_t;
var r : pixel_t;
begin
  undefine r;
  r.valid := true;
  r.bank := bank;
  r.word := word;
  r.half := half;
  return r;
end;

function drain_request(bank : bank_t; word : word_t) : drain_t;
var r : drain_t;
begin
  undefine r;
  r.valid := true;
  r.bank := bank;
  r.word := word;
  return r;
end;

function no_pixels() : array [pipe_t] of pixel_t;
var r : array [pipe_t] of pixel_t;
begin
  for p : pipe_t do
    idle_pixel(r[p]);
  end;
  return r;
end;

function no_drain() : drain_t;
var r : drain_t;
begin
  idle_drain(r);
  return r;
end;

-- DISPATCH

rule "no dispatch"
  true
==>
begin
  clock(no_pixels(), no_drain());
end;

ruleset p : pipe_t; b : bank_t; w : word_t; h : half_t do
  rule "one pixel"
    load() < LOAD
  ==>
  var request : array [pipe_t] of pixel_t;
  begin
    request := no_pixels();
    request[p] := pixel_request(b, w, h);
    clock(request, no_drain());
  end;
end;

ruleset b : bank_t; w : word_t do
  rule "drain"
    load() < LOAD & drain_allowed(b, w)
  ==>
  begin
    clock(no_pixels(), drain_request(b, w));
  end;
end;

ruleset p : pipe_t; b : bank_t; w : word_t; h : half_t; q : pipe_t; c : bank_t; v : word_t; g : half_t do
  rule "two pixels"
    p != q & b != c & load() + 1 < LOAD
  ==>
  var request : array [pipe_t] of pixel_t;
  begin
    request := no_pixels();
    request[p] := pixel_request(b, w, h);
    request[q] := pixel_request(c, v, g);
    clock(request, no_drain());
  end;
end;

ruleset p : pipe_t; b : bank_t; w : word_t; h : half_t; c : bank_t; v : word_t do
  rule "pixel and drain"
    b != c & load() + 1 < LOAD & drain_allowed(c, v)
  ==>
  var request : array [pipe_t] of pixel_t;
  begin
    request := no_pixels();
    request[p] := pixel_request(b, w, h);
    clock(request, drain_request(c, v));
  end;
end;

-- PROPERTIES

invariant "every word holds the sum of its dispatched increments once the pipes are empty"
  in_flight() | forall b : bank_t do forall w : word_t do memory[b][w] = golden[b][w] end end;
