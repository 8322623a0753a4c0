const
  WINDOW_WORDS : 8;
  HALF_WORDS : 2;
  TAGS : 4;
  BITS : 2;

  -- design rules; each false setting is a known counterexample
  WRITE_AT_RESERVED_ADDRESS : true;
  CLEAR_YIELDS_TO_WORD : true;
  NO_READ_UNDER_PENDING_CLEAR : true;
  RELEASE_AFTER_LAST_CLEAR : true;

type
  word_t : 0 .. WINDOW_WORDS - 1;
  half_t : 0 .. 1;
  index_t : 0 .. HALF_WORDS - 1;
  count_t : 0 .. HALF_WORDS;
  bit_t : 0 .. BITS - 1;
  tag_t : 0 .. TAGS - 1;
  tag_input_t : 0 .. TAGS;
  value_t : 0 .. 3;
  bits_t : array [bit_t] of boolean;

  -- word is the bitmap word that landed in the entry, kept for checking only
  entry_r : record
    word : word_t;
    bits : bits_t;
  end;

  half_r : record
    walking : boolean;
    reserved : count_t;
    arrived : count_t;
    first_word : word_t;
  end;

  tag_r : record
    valid : boolean;
    half : half_t;
    index : index_t;
    word : word_t;
  end;

var
  buffer : array [half_t] of array [index_t] of entry_r;
  halves : array [half_t] of half_r;

  -- harvester
  next_word : 0 .. WINDOW_WORDS;
  fill_half : half_t;
  tags : array [tag_t] of tag_r;

  -- walker
  walk_half : half_t;
  walk_index : count_t;
  word_valid : boolean;
  word_bits : bits_t;
  clear_valid : boolean;
  clear_half : half_t;
  clear_index : index_t;
  clear_bit : bit_t;

  -- what each swap returned and which bits went out as descriptors
  harvested : array [word_t] of bits_t;
  issued : array [word_t] of bits_t;

function free_tag() : tag_input_t;
begin
  for t : tag_t do
    if !tags[t].valid then
      return t;
    end;
  end;
  return TAGS;
end;

function bit_of(value : value_t; b : bit_t) : boolean;
var
  rest : value_t;
begin
  rest := value;
  for k : bit_t do
    if k < b then
      rest := rest / 2;
    end;
  end;
  return rest % 2 = 1;
end;

function can_swap() : boolean;
begin
  return next_word < WINDOW_WORDS & free_tag() < TAGS
    & !halves[fill_half].walking & halves[fill_half].reserved < HALF_WORDS;
end;

function done() : boolean;
begin
  return next_word = WINDOW_WORDS & !clear_valid
    & (forall t : tag_t do !tags[t].valid end)
    & forall h : half_t do !halves[h].walking & halves[h].reserved = 0 end;
end;

procedure empty_half(h : half_t);
begin
  undefine halves[h];
  halves[h].walking := false;
  halves[h].reserved := 0;
  halves[h].arrived := 0;
  undefine buffer[h];
end;

startstate
begin
  for h : half_t do
    empty_half(h);
  end;
  next_word := 0;
  fill_half := 0;
  for t : tag_t do
    undefine tags[t];
    tags[t].valid := false;
  end;
  walk_half := 0;
  walk_index := 0;
  word_valid := false;
  undefine word_bits;
  clear_valid := false;
  undefine clear_half;
  undefine clear_index;
  undefine clear_bit;
  undefine harvested;
  undefine issued;
end;

-- one rule is one core clock: a swap issued, a swap response with its old
-- word, and the pause input
ruleset swap : boolean; response : tag_input_t; value : value_t; pause : boolean do
rule "clock"
  (!swap | (can_swap() & !pause))
  & (response = TAGS -> value = 0)
  & (response < TAGS -> tags[response].valid)
==>
var
  writes : 0 .. 2;
  h : half_t;
  i : index_t;
  t : tag_t;
  w : word_t;
  found : boolean;
  count : count_t;
begin
  writes := 0;

  -- swap response: the old word goes to the address reserved for its tag
  if response < TAGS then
    cover "words return out of order"
      exists u : tag_t do u != response & tags[u].valid & tags[u].word < tags[response].word end;
    h := tags[response].half;
    if WRITE_AT_RESERVED_ADDRESS then
      i := tags[response].index;
    else
      i := halves[h].arrived;
    end;
    assert isundefined(buffer[h][i].word) "returning word overwrites another word";
    buffer[h][i].word := tags[response].word;
    for b : bit_t do
      buffer[h][i].bits[b] := bit_of(value, b);
      harvested[tags[response].word][b] := buffer[h][i].bits[b];
      issued[tags[response].word][b] := false;
    end;
    halves[h].arrived := halves[h].arrived + 1;
    undefine tags[response];
    tags[response].valid := false;
    writes := writes + 1;
  end;

  -- walker clear, a one-bit masked write that yields to a returning word
  if clear_valid then
    if response < TAGS & CLEAR_YIELDS_TO_WORD then
      cover "clear yields to a returning word" true;
    else
      buffer[clear_half][clear_index].bits[clear_bit] := false;
      clear_valid := false;
      undefine clear_half;
      undefine clear_index;
      undefine clear_bit;
      writes := writes + 1;
    end;
  end;

  assert writes <= 1 "two writes to the segment buffer in one cycle";

  -- walker
  h := walk_half;
  if halves[h].walking then
    count := halves[h].reserved;
    if pause then
      word_valid := false;
      undefine word_bits;
    elsif word_valid then
      found := false;
      for b : bit_t do
        if !found & word_bits[b] & !clear_valid then
          found := true;
          w := halves[h].first_word + walk_index;
          assert !isundefined(harvested[w][b]) & harvested[w][b] "descriptor for a bit that was not harvested";
          assert !issued[w][b] "bit issued twice";
          issued[w][b] := true;
          word_bits[b] := false;
          clear_valid := true;
          clear_half := h;
          clear_index := walk_index;
          clear_bit := b;
        end;
      end;
      if forall b : bit_t do !word_bits[b] end then
        word_valid := false;
        undefine word_bits;
        walk_index := walk_index + 1;
      end;
    elsif walk_index < count then
      if !NO_READ_UNDER_PENDING_CLEAR
         | !(clear_valid & clear_half = h & clear_index = walk_index) then
        assert !isundefined(buffer[h][walk_index].word) "walker read a word that has not arrived";
        cover "walker rereads a word after a pause" exists b : bit_t do
          !isundefined(issued[halves[h].first_word + walk_index][b])
          & issued[halves[h].first_word + walk_index][b] end;
        word_valid := true;
        word_bits := buffer[h][walk_index].bits;
      end;
    elsif !RELEASE_AFTER_LAST_CLEAR | !clear_valid then
      -- every bit harvested into the half has gone out once
      for k : index_t do
        if k < count then
          w := halves[h].first_word + k;
          for b : bit_t do
            assert !harvested[w][b] | issued[w][b] "harvested bit never issued";
          end;
          undefine harvested[w];
          undefine issued[w];
        end;
      end;
      cover "half released for reuse" next_word < WINDOW_WORDS;
      empty_half(h);
      walk_half := 1 - h;
      walk_index := 0;
    end;
  end;

  -- harvester reserves the next address of the half it fills
  if swap then
    t := free_tag();
    h := fill_half;
    tags[t].valid := true;
    tags[t].half := h;
    tags[t].index := halves[h].reserved;
    tags[t].word := next_word;
    if halves[h].reserved = 0 then
      halves[h].first_word := next_word;
    end;
    halves[h].reserved := halves[h].reserved + 1;
    next_word := next_word + 1;
    if halves[h].reserved = HALF_WORDS then
      fill_half := 1 - h;
    end;
  end;

  -- a half goes to the walker once every word reserved in it has arrived
  for k : half_t do
    if !halves[k].walking & halves[k].reserved > 0
       & halves[k].arrived = halves[k].reserved
       & (halves[k].reserved = HALF_WORDS | next_word = WINDOW_WORDS) then
      halves[k].walking := true;
    end;
  end;
end;
end;

liveness "window always finishes"
  done();
