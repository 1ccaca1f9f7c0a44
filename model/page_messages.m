-- Messages between the stitching unit, the page manager, the commit queue
-- and egress. Two links, two pages, subchunks of at most two pages and
-- four queue entries. A page holds one word and a word stands for up to
-- eight bytes, so packing and partial pages are left to page_pipeline.m.

const
  LINKS: 2;
  PAGES: 2;
  SUBCHUNK_PAGES: 2;
  ENTRIES: 4;

type
  link_t: scalarset(LINKS);
  page_t: scalarset(PAGES);
  pages_t: 0..SUBCHUNK_PAGES;
  count_t: 0..ENTRIES;
  slot_t: 0..ENTRIES-1;
  seq_t: 0..PAGES;

  descriptor_t: record
    link: link_t;
    pages: pages_t;
    first_page: page_t;
    first: boolean;
    last: boolean;
  end;

  channel_state_t: enum {
    channel_idle,
    channel_reserve,
    channel_reserve_close,
    channel_open,
    channel_page,
    channel_commit,
    channel_discard
  };

  channel_t: record
    state: channel_state_t;
    after_commit: channel_state_t;
    first_page: page_t;
    last_page: page_t;
    pages: pages_t;
    first: boolean;
  end;

  manager_request_t: record
    alloc: boolean;
    linked: boolean;
    previous: page_t;
  end;

  manager_reply_kind_t: enum { reply_none, reply_page, reply_no_page };

  manager_reply_t: record
    kind: manager_reply_kind_t;
    page: page_t;
  end;

  queue_request_kind_t: enum { request_none, request_reserve, request_commit };

  queue_request_t: record
    kind: queue_request_kind_t;
    descriptor: descriptor_t;
  end;

  queue_reply_t: enum { queue_reply_none, queue_reserved, queue_full, queue_committed };

  release_t: record
    valid: boolean;
    page: page_t;
  end;

  egress_t: record
    busy: boolean;
    link: link_t;
    page: page_t;
    left: pages_t;
  end;

  tag_t: record
    link: link_t;
    seq: seq_t;
  end;

var
  channel: array [link_t] of channel_t;
  to_manager: array [link_t] of manager_request_t;
  from_manager: array [link_t] of manager_reply_t;
  to_queue: array [link_t] of queue_request_t;
  from_queue: array [link_t] of queue_reply_t;
  release: release_t;

  free: array [page_t] of boolean;
  next: array [page_t] of page_t;

  queue: array [slot_t] of descriptor_t;
  queue_count: count_t;
  reserved: count_t;
  reservation: array [link_t] of boolean;

  egress: egress_t;

  -- reference state, not part of the design
  word: array [page_t] of tag_t;
  written: array [link_t] of seq_t;
  in_chunk: array [link_t] of boolean;
  quiet: boolean;

-- subchunk and queue steps

procedure clear_subchunk(k: link_t);
begin
  channel[k].pages := 0;
  channel[k].first := false;
  undefine channel[k].first_page;
  undefine channel[k].last_page;
end;

procedure send_commit(k: link_t; last: boolean; after: channel_state_t);
var d: descriptor_t;
begin
  if to_queue[k].kind != request_none then
    error "queue request slot busy";
  end;
  undefine d;
  d.link := k;
  d.pages := channel[k].pages;
  if channel[k].pages > 0 then
    d.first_page := channel[k].first_page;
  end;
  d.first := channel[k].first;
  d.last := last;
  to_queue[k].kind := request_commit;
  to_queue[k].descriptor := d;
  clear_subchunk(k);
  channel[k].state := channel_commit;
  channel[k].after_commit := after;
end;

procedure send_reserve(k: link_t);
begin
  if to_queue[k].kind != request_none then
    error "queue request slot busy";
  end;
  to_queue[k].kind := request_reserve;
end;

procedure send_alloc(k: link_t);
begin
  if to_manager[k].alloc then
    error "manager request slot busy";
  end;
  to_manager[k].alloc := true;
  to_manager[k].linked := channel[k].pages > 0;
  if channel[k].pages > 0 then
    to_manager[k].previous := channel[k].last_page;
  end;
  channel[k].state := channel_page;
end;

procedure push_queue(d: descriptor_t);
begin
  queue[queue_count] := d;
  queue_count := queue_count + 1;
end;

function reservations(): count_t;
var n: count_t;
begin
  n := 0;
  for k: link_t do
    if reservation[k] then n := n + 1; end;
  end;
  return n;
end;

function pages_owned(p: page_t): 0..16;
var n: 0..16;
    q: page_t;
    s: slot_t;
begin
  n := 0;
  if free[p] then n := n + 1; end;
  for k: link_t do
    if channel[k].pages > 0 then
      q := channel[k].first_page;
      for i := 1 to channel[k].pages do
        if q = p then n := n + 1; end;
        if i < channel[k].pages then q := next[q]; end;
      end;
    end;
    if from_manager[k].kind = reply_page & from_manager[k].page = p then
      n := n + 1;
    end;
    if to_queue[k].kind = request_commit & to_queue[k].descriptor.pages > 0 then
      q := to_queue[k].descriptor.first_page;
      for i := 1 to to_queue[k].descriptor.pages do
        if q = p then n := n + 1; end;
        if i < to_queue[k].descriptor.pages then q := next[q]; end;
      end;
    end;
  end;
  for j := 0 to ENTRIES - 1 do
    if j < queue_count then
      s := j;
      if queue[s].pages > 0 then
        q := queue[s].first_page;
        for i := 1 to queue[s].pages do
          if q = p then n := n + 1; end;
          if i < queue[s].pages then q := next[q]; end;
        end;
      end;
    end;
  end;
  if egress.busy then
    q := egress.page;
    for i := 1 to egress.left do
      if q = p then n := n + 1; end;
      if i < egress.left then q := next[q]; end;
    end;
  end;
  if release.valid & release.page = p then
    n := n + 1;
  end;
  return n;
end;

-- link input

-- once quiet, the links send nothing more and only flushes remain
rule "links go quiet"
  !quiet
==>
begin
  quiet := true;
end;

ruleset k: link_t do

  rule "word arrives"
    !quiet &
    (channel[k].state = channel_idle | channel[k].state = channel_open | channel[k].state = channel_discard)
  ==>
  begin
    switch channel[k].state
    case channel_idle:
      send_reserve(k);
      channel[k].state := channel_reserve;
    case channel_open:
      send_alloc(k);
    case channel_discard:
    end;
  end;

  rule "chunk ends"
    !quiet &
    (channel[k].state = channel_idle | channel[k].state = channel_open | channel[k].state = channel_discard)
  ==>
  begin
    switch channel[k].state
    case channel_idle:
      send_reserve(k);
      channel[k].state := channel_reserve_close;
    case channel_open:
      send_commit(k, true, channel_idle);
    case channel_discard:
      channel[k].state := channel_idle;
    end;
  end;

  rule "flush on timeout"
    channel[k].state = channel_open & channel[k].pages > 0
  ==>
  begin
    send_commit(k, false, channel_open);
  end;

-- stitching unit replies

  rule "queue reply"
    from_queue[k] != queue_reply_none
  ==>
  var reply: queue_reply_t;
  begin
    reply := from_queue[k];
    from_queue[k] := queue_reply_none;
    switch reply
    case queue_reserved:
      switch channel[k].state
      case channel_reserve:
        channel[k].first := true;
        send_alloc(k);
      case channel_reserve_close:
        channel[k].first := true;
        send_commit(k, true, channel_idle);
      else
        error "reservation not expected";
      end;
    case queue_full:
      switch channel[k].state
      case channel_reserve:
        channel[k].state := channel_discard;
      case channel_reserve_close:
        channel[k].state := channel_idle;
      else
        error "refusal not expected";
      end;
    case queue_committed:
      if channel[k].state != channel_commit then
        error "commit acknowledge not expected";
      end;
      channel[k].state := channel[k].after_commit;
      undefine channel[k].after_commit;
    end;
  end;

  rule "page reply"
    from_manager[k].kind != reply_none
  ==>
  var p: page_t;
  begin
    if channel[k].state != channel_page then
      error "page reply not expected";
    end;
    if from_manager[k].kind = reply_page then
      p := from_manager[k].page;
      undefine from_manager[k];
      from_manager[k].kind := reply_none;
      word[p].link := k;
      word[p].seq := written[k];
      written[k] := written[k] + 1;
      if channel[k].pages = 0 then
        channel[k].first_page := p;
      end;
      channel[k].last_page := p;
      channel[k].pages := channel[k].pages + 1;
      if channel[k].pages = SUBCHUNK_PAGES then
        send_commit(k, false, channel_open);
      else
        channel[k].state := channel_open;
      end;
    else
      undefine from_manager[k];
      from_manager[k].kind := reply_none;
      send_commit(k, true, channel_discard);
    end;
  end;

-- page manager

  ruleset p: page_t do
    rule "allocate page"
      to_manager[k].alloc & free[p]
    ==>
    begin
      if from_manager[k].kind != reply_none then
        error "page reply slot busy";
      end;
      free[p] := false;
      if to_manager[k].linked then
        next[to_manager[k].previous] := p;
      end;
      undefine to_manager[k];
      to_manager[k].alloc := false;
      from_manager[k].kind := reply_page;
      from_manager[k].page := p;
    end;
  end;

  rule "no free page"
    to_manager[k].alloc & forall p: page_t do !free[p] end
  ==>
  begin
    if from_manager[k].kind != reply_none then
      error "page reply slot busy";
    end;
    undefine to_manager[k];
    to_manager[k].alloc := false;
    from_manager[k].kind := reply_no_page;
  end;

-- commit queue

  rule "reserve entry"
    to_queue[k].kind = request_reserve
  ==>
  begin
    if from_queue[k] != queue_reply_none then
      error "queue reply slot busy";
    end;
    if reservation[k] then
      error "second reservation for one link";
    end;
    if queue_count + reserved < ENTRIES then
      reservation[k] := true;
      reserved := reserved + 1;
      from_queue[k] := queue_reserved;
    else
      from_queue[k] := queue_full;
    end;
    undefine to_queue[k];
    to_queue[k].kind := request_none;
  end;

  -- a non-final commit waits for an entry that no chunk has reserved
  rule "commit subchunk"
    to_queue[k].kind = request_commit
    & (to_queue[k].descriptor.last | queue_count + reserved < ENTRIES)
  ==>
  begin
    if from_queue[k] != queue_reply_none then
      error "queue reply slot busy";
    end;
    if to_queue[k].descriptor.last then
      if !reservation[k] then
        error "final commit without a reservation";
      end;
      reservation[k] := false;
      reserved := reserved - 1;
    end;
    if queue_count = ENTRIES then
      error "queue overflow";
    end;
    push_queue(to_queue[k].descriptor);
    undefine to_queue[k];
    to_queue[k].kind := request_none;
    from_queue[k] := queue_committed;
  end;

end;

-- egress

rule "egress takes subchunk"
  !egress.busy & queue_count > 0
==>
var d: descriptor_t;
begin
  d := queue[0];
  for j := 1 to ENTRIES - 1 do
    queue[j - 1] := queue[j];
  end;
  undefine queue[ENTRIES - 1];
  queue_count := queue_count - 1;

  assert d.first = !in_chunk[d.link] "first flag out of order";
  in_chunk[d.link] := !d.last;

  if d.pages > 0 then
    egress.busy := true;
    egress.link := d.link;
    egress.page := d.first_page;
    egress.left := d.pages;
  end;
end;

rule "egress reads page"
  egress.busy & !release.valid
==>
var p: page_t;
begin
  p := egress.page;
  -- tags count the older words of the same link still in the buffer
  assert word[p].link = egress.link & word[p].seq = 0 "word out of order";
  for q: page_t do
    if !isundefined(word[q].link) then
      if word[q].link = egress.link & q != p then
        word[q].seq := word[q].seq - 1;
      end;
    end;
  end;
  written[egress.link] := written[egress.link] - 1;

  release.valid := true;
  release.page := p;
  egress.left := egress.left - 1;
  if egress.left > 0 then
    egress.page := next[p];
  else
    undefine egress;
    egress.busy := false;
  end;
end;

rule "release page"
  release.valid
==>
begin
  if free[release.page] then
    error "page released twice";
  end;
  free[release.page] := true;
  undefine next[release.page];
  undefine word[release.page];
  undefine release;
  release.valid := false;
end;

startstate
begin
  undefine channel;
  undefine to_manager;
  undefine from_manager;
  undefine to_queue;
  undefine queue;
  undefine next;
  undefine word;
  undefine egress;
  undefine release;
  for k: link_t do
    channel[k].state := channel_idle;
    reservation[k] := false;
    clear_subchunk(k);
    to_manager[k].alloc := false;
    from_manager[k].kind := reply_none;
    to_queue[k].kind := request_none;
    from_queue[k] := queue_reply_none;
    written[k] := 0;
    in_chunk[k] := false;
  end;
  for p: page_t do
    free[p] := true;
  end;
  queue_count := 0;
  reserved := 0;
  egress.busy := false;
  release.valid := false;
  quiet := false;
end;

-- properties

invariant "every page has exactly one owner"
  forall p: page_t do pages_owned(p) = 1 end;

invariant "queue entries cover commits and reservations"
  queue_count + reserved <= ENTRIES;

invariant "reservations match open chunks"
  reserved = reservations();

liveness "buffer drains without help from the links"
  quiet & queue_count = 0 & !egress.busy & !release.valid
  & forall p: page_t do free[p] end;
