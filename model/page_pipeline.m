-- Stitching pipeline, page manager, commit queue and egress, one rule per
-- clock cycle. Two links, two pages of two words, subchunks of at most
-- two pages and four queue entries. A byte fills a word, so the packer is
-- left out and a word goes straight into the channel's hold register. The
-- descriptor keeps link, word count, first page, first and last; the
-- truncated and lost flags are left out.

const
  LINKS: 2;
  PAGES: 2;
  WORDS: 2;
  SUBCHUNK_PAGES: 2;
  ENTRIES: 4;

type
  link_t: 0..LINKS-1;
  page_t: scalarset(PAGES);
  word_t: 0..WORDS-1;
  pages_t: 0..SUBCHUNK_PAGES;
  words_t: 0..SUBCHUNK_PAGES*WORDS;
  count_t: 0..ENTRIES;
  free_count_t: 0..PAGES;
  rank_t: 0..PAGES*WORDS;
  reservations_t: 0..2;

  entry_t: enum { entry_none, entry_first, entry_byte, entry_close };
  input_t: enum { input_none, input_byte, input_close };
  state_t: enum { state_idle, state_open, state_discard };

  hold_t: record
    valid: boolean;
    word: boolean;
    close: boolean;
    flush: boolean;
    first: boolean;
  end;

  subchunk_t: record
    pages: pages_t;
    words: words_t;
    next_word: word_t;
    first: boolean;
    first_page: page_t;
    page: page_t;
  end;

  descriptor_t: record
    link: link_t;
    words: words_t;
    first_page: page_t;
    first: boolean;
    last: boolean;
  end;

  tag_t: record
    link: link_t;
    rank: rank_t;
  end;

  write_t: record
    valid: boolean;
    page: page_t;
    word: word_t;
    tag: tag_t;
  end;

  egress_t: record
    busy: boolean;
    read: boolean;
    link: link_t;
    page: page_t;
    word: word_t;
    left: words_t;
  end;

var
  source_open: array [link_t] of boolean;

  state: array [link_t] of state_t;
  hold: array [link_t] of hold_t;
  subchunk: array [link_t] of subchunk_t;
  reservations: array [link_t] of reservations_t;
  last_served: link_t;
  write: write_t;

  free_list: array [free_count_t] of page_t;
  free_count: free_count_t;
  next: array [page_t] of page_t;

  queue: array [count_t] of descriptor_t;
  queue_count: count_t;

  egress: egress_t;

  -- reference state, not part of the design
  memory: array [page_t] of array [word_t] of tag_t;
  outstanding: array [link_t] of rank_t;
  in_chunk: array [link_t] of boolean;
  quiet: boolean;

function reserved(): count_t;
var n: count_t;
begin
  n := 0;
  for k: link_t do
    n := n + reservations[k];
  end;
  return n;
end;

function chain_holds(first: page_t; pages: pages_t; p: page_t): 0..SUBCHUNK_PAGES;
var n: 0..SUBCHUNK_PAGES;
    q: page_t;
begin
  n := 0;
  q := first;
  for i := 1 to pages do
    if q = p then n := n + 1; end;
    if i < pages then q := next[q]; end;
  end;
  return n;
end;

function pages_owned(p: page_t): 0..16;
var n: 0..16;
begin
  n := 0;
  for i: free_count_t do
    if i < free_count then
      if free_list[i] = p then n := n + 1; end;
    end;
  end;
  for k: link_t do
    if subchunk[k].pages > 0 then
      n := n + chain_holds(subchunk[k].first_page, subchunk[k].pages, p);
    end;
  end;
  for j: count_t do
    if j < queue_count then
      if queue[j].words > 0 then
        n := n + chain_holds(queue[j].first_page, (queue[j].words + WORDS - 1) / WORDS, p);
      end;
    end;
  end;
  if egress.busy then
    n := n + chain_holds(egress.page, (egress.word + egress.left) / WORDS + 1, p);
  end;
  return n;
end;

procedure retire_word(k: link_t; p: page_t; w: word_t);
begin
  assert memory[p][w].link = k & memory[p][w].rank = 0 "word out of order";
  undefine memory[p][w];
  for q: page_t do
    for v: word_t do
      if !isundefined(memory[q][v].link) then
        if memory[q][v].link = k then
          memory[q][v].rank := memory[q][v].rank - 1;
        end;
      end;
    end;
  end;
  if write.valid then
    if write.tag.link = k then
      write.tag.rank := write.tag.rank - 1;
    end;
  end;
  outstanding[k] := outstanding[k] - 1;
end;

-- once quiet, the links send nothing more and only flushes remain
ruleset input0: input_t; timeout0: boolean; input1: input_t; timeout1: boolean; advance: boolean; stop: boolean do
rule "clock"
  (timeout0 -> input0 = input_none) & (timeout1 -> input1 = input_none)
  & ((quiet | stop) -> (input0 = input_none & input1 = input_none))
==>
var
  entry: array [link_t] of entry_t;
  timeout: array [link_t] of boolean;
  held: array [link_t] of hold_t;
  open_words: array [link_t] of words_t;
  old_state: array [link_t] of state_t;
  request: array [link_t] of boolean;
  grant: array [link_t] of boolean;
  cut: array [link_t] of boolean;
  unreserved: count_t;
  granted: boolean;
  g: link_t;
  c: link_t;
  h: hold_t;
  s: subchunk_t;
  d: descriptor_t;
  need_page: boolean;
  truncate: boolean;
  writes: boolean;
  full: boolean;
  last: boolean;
  allocate: boolean;
  release: boolean;
  release_page: page_t;
  finished: boolean;
  taken: 0..LINKS;
  loadable: boolean;
  mergeable: boolean;
  st: state_t;
  pop: boolean;
  input: input_t;
begin
  quiet := quiet | stop;

  -- link inputs
  for k: link_t do
    input := (k = 0) ? input0 : input1;
    timeout[k] := (k = 0) ? timeout0 : timeout1;
    switch input
    case input_byte:
      entry[k] := source_open[k] ? entry_byte : entry_first;
    case input_close:
      entry[k] := entry_close;
    else
      entry[k] := entry_none;
    end;
  end;

  held := hold;
  old_state := state;
  for k: link_t do
    open_words[k] := subchunk[k].words;
  end;
  unreserved := ENTRIES - queue_count - reserved();

  -- page buffer edge
  if write.valid & egress.read then
    if write.page = egress.page then
      error "page written and read on one edge";
    end;
  end;
  if egress.read then
    retire_word(egress.link, egress.page, egress.word);
  end;
  if write.valid then
    if !isundefined(memory[write.page][write.word].link) then
      error "unread word overwritten";
    end;
    memory[write.page][write.word] := write.tag;
  end;
  undefine write;
  write.valid := false;

  -- egress
  release := false;
  undefine release_page;
  finished := !egress.busy;
  if egress.read then
    if egress.word = WORDS - 1 | egress.left = 0 then
      release := true;
      release_page := egress.page;
    end;
    if egress.left > 0 then
      if egress.word = WORDS - 1 then
        egress.page := next[egress.page];
        egress.word := 0;
      else
        egress.word := egress.word + 1;
      end;
      egress.left := egress.left - 1;
      egress.read := advance;
    else
      finished := true;
      undefine egress;
      egress.busy := false;
      egress.read := false;
    end;
  elsif egress.busy then
    egress.read := advance;
  end;
  if finished & advance & queue_count > 0 then
    d := queue[0];
    for j := 1 to ENTRIES - 1 do
      if j < queue_count then
        queue[j - 1] := queue[j];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
    assert d.first = !in_chunk[d.link] "first flag out of order";
    in_chunk[d.link] := !d.last;
    if d.words > 0 then
      egress.busy := true;
      egress.read := true;
      egress.link := d.link;
      egress.page := d.first_page;
      egress.word := 0;
      egress.left := d.words - 1;
    end;
  end;

  -- write arbiter
  for k: link_t do
    full := held[k].valid & held[k].word & subchunk[k].next_word = WORDS - 1
            & subchunk[k].pages + (subchunk[k].next_word = 0 ? 1 : 0) = SUBCHUNK_PAGES;
    request[k] := held[k].valid & (held[k].close | !(held[k].flush | full) | unreserved > 0);
    grant[k] := false;
    cut[k] := false;
  end;
  granted := false;
  for i := 1 to LINKS do
    c := (last_served + i) % LINKS;
    if !granted & request[c] then
      granted := true;
      g := c;
    end;
  end;

  -- allocate, link, write, commit or truncate
  allocate := false;
  if granted then
    grant[g] := true;
    last_served := g;
    h := held[g];
    s := subchunk[g];
    need_page := h.word & s.next_word = 0;
    truncate := need_page & free_count = 0;
    writes := h.word & !truncate;
    if need_page & !truncate then
      allocate := true;
      if s.pages > 0 then
        next[s.page] := free_list[0];
      else
        s.first_page := free_list[0];
      end;
      s.page := free_list[0];
      s.pages := s.pages + 1;
    end;
    full := writes & s.pages = SUBCHUNK_PAGES & s.next_word = WORDS - 1;
    if writes then
      write.valid := true;
      write.page := s.page;
      write.word := s.next_word;
      write.tag.link := g;
      write.tag.rank := outstanding[g];
      outstanding[g] := outstanding[g] + 1;
      s.words := s.words + 1;
      s.next_word := (s.next_word + 1) % WORDS;
    end;
    if h.first then
      s.first := true;
    end;
    last := h.close | truncate;
    if last | h.flush | full then
      undefine d;
      d.link := g;
      d.words := s.words;
      if s.words > 0 then
        d.first_page := s.first_page;
      end;
      d.first := s.first;
      d.last := last;
      if last then
        if reservations[g] = 0 then
          error "close without a reservation";
        end;
        reservations[g] := reservations[g] - 1;
      end;
      if queue_count = ENTRIES then
        error "commit queue overflow";
      end;
      queue[queue_count] := d;
      queue_count := queue_count + 1;
      undefine s;
      s.pages := 0;
      s.words := 0;
      s.next_word := 0;
      s.first := false;
    end;
    subchunk[g] := s;
    cut[g] := truncate & !h.close;
    undefine hold[g];
    hold[g].valid := false;
  end;

  -- free list
  if allocate then
    for i := 1 to PAGES - 1 do
      if i < free_count then
        free_list[i - 1] := free_list[i];
      end;
    end;
    undefine free_list[PAGES - 1];
    free_count := free_count - 1;
  end;
  if release then
    undefine next[release_page];
    free_list[free_count] := release_page;
    free_count := free_count + 1;
  end;
  if free_count < PAGES then
    undefine free_list[free_count];
  end;

  -- channels
  taken := 0;
  for k: link_t do
    loadable := !held[k].valid | grant[k];
    mergeable := held[k].valid & !grant[k] & !held[k].close;
    st := cut[k] ? state_discard : old_state[k];
    state[k] := st;
    pop := false;
    switch st
    case state_open:
      switch entry[k]
      case entry_byte:
        if loadable then
          pop := true;
          hold[k].valid := true;
          hold[k].word := true;
          hold[k].close := false;
          hold[k].flush := false;
          hold[k].first := false;
        end;
      case entry_close:
        if mergeable then
          pop := true;
          hold[k].close := true;
          state[k] := state_idle;
        elsif loadable then
          pop := true;
          hold[k].valid := true;
          hold[k].word := false;
          hold[k].close := true;
          hold[k].flush := false;
          hold[k].first := false;
          state[k] := state_idle;
        end;
      case entry_none:
        if timeout[k] then
          if mergeable then
            hold[k].flush := true;
          elsif !held[k].valid & open_words[k] > 0 then
            hold[k].valid := true;
            hold[k].word := false;
            hold[k].close := false;
            hold[k].flush := true;
            hold[k].first := false;
          end;
        end;
      case entry_first:
        error "chunk start inside a chunk";
      end;
    case state_idle:
      switch entry[k]
      case entry_first, entry_close:
        if loadable then
          pop := true;
          -- one free entry is kept for a non-final commit in this cycle
          if unreserved > taken + 1 then
            taken := taken + 1;
            reservations[k] := reservations[k] + 1;
            hold[k].valid := true;
            hold[k].word := entry[k] = entry_first;
            hold[k].close := entry[k] = entry_close;
            hold[k].flush := false;
            hold[k].first := true;
            if entry[k] = entry_first then
              state[k] := state_open;
            end;
          elsif entry[k] = entry_first then
            state[k] := state_discard;
          end;
        end;
      case entry_byte:
        error "byte outside a chunk";
      else
      end;
    case state_discard:
      switch entry[k]
      case entry_byte:
        pop := true;
      case entry_close:
        pop := true;
        state[k] := state_idle;
      case entry_first:
        error "chunk start while discarding";
      else
      end;
    end;
    if pop then
      source_open[k] := entry[k] != entry_close;
    end;
  end;
end;
end;

startstate
begin
  undefine hold;
  undefine subchunk;
  undefine write;
  undefine next;
  undefine queue;
  undefine egress;
  undefine memory;
  undefine free_list;
  for k: link_t do
    source_open[k] := false;
    state[k] := state_idle;
    hold[k].valid := false;
    subchunk[k].pages := 0;
    subchunk[k].words := 0;
    subchunk[k].next_word := 0;
    subchunk[k].first := false;
    reservations[k] := 0;
    outstanding[k] := 0;
    in_chunk[k] := false;
  end;
  last_served := LINKS - 1;
  write.valid := false;
  free_count := 0;
  for p: page_t do
    free_list[free_count] := p;
    free_count := free_count + 1;
  end;
  queue_count := 0;
  egress.busy := false;
  egress.read := false;
  quiet := false;
end;

invariant "every page has exactly one owner"
  forall p: page_t do pages_owned(p) = 1 end;

invariant "queue entries cover commits and reservations"
  queue_count + reserved() <= ENTRIES;

invariant "a held word belongs to an open chunk"
  forall k: link_t do
    (hold[k].valid & !hold[k].close) -> state[k] = state_open
  end;

liveness "buffer drains without help from the links"
  quiet & queue_count = 0 & !egress.busy & free_count = PAGES
  & forall k: link_t do !hold[k].valid end;
