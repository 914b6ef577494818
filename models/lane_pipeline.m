-- Ratline-BDE lane request pipeline, one clk_core cycle a rule

const
  QUEUE_DEPTH : 3;
  DRAIN_BOUND : 10;

  -- Fault injection for the seen-to-fail runs of make model. 0 is the design.
  -- 1 clears the dependency column at the pick and re-arms it on a retry,
  -- 2 forwards a partial design write to a host read, 3 lets a new entry's
  -- dependency row keep the bit of the entry that commits in that cycle.
  FAULT : 0;

type
  Index : 0..QUEUE_DEPTH-1;
  Word : enum { WORD_W, WORD_X };
  Kind : enum { READ, WRITE };
  Design : enum { IDLE, DESIGN_READ, DESIGN_WRITE_FULL, DESIGN_WRITE_PARTIAL };
  ByteIndex : 0..1;

  -- 0 after power-on, 1 and 2 from host writes, 3 from the design
  Byte : 0..3;
  Data : array [ByteIndex] of Byte;

  Entry : record
    valid : boolean;
    word : Word;
    kind : Kind;
    value : Byte;
    picked : boolean;
  end;

var
  -- request queue
  queue : array [Index] of Entry;
  age : array [Index] of array [Index] of boolean;
  dependency : array [Index] of array [Index] of boolean;
  ready : array [Index] of boolean;
  next_value : array [Word] of Byte;

  -- bank step and registered merge outcome
  merge_valid : boolean;
  merge_entry : Index;
  outcome_valid : boolean;
  outcome_entry : Index;
  outcome_commit : boolean;

  -- bank and the in-order reference
  bank : array [Word] of Data;
  reference : array [Word] of Data;

  quiet : 0..DRAIN_BOUND;

-- helpers

procedure FreeEntry(i : Index);
begin
  queue[i].valid := false;
  queue[i].picked := false;
  undefine queue[i].word;
  undefine queue[i].kind;
  undefine queue[i].value;
  for j : Index do
    age[i][j] := false;
    age[j][i] := false;
    dependency[j][i] := false;
    dependency[i][j] := false;
  end;
end;

function Enabled(design : Design; b : ByteIndex) : boolean;
begin
  return design = DESIGN_WRITE_FULL | (design = DESIGN_WRITE_PARTIAL & b = 0);
end;

function IsWrite(design : Design) : boolean;
begin
  return design = DESIGN_WRITE_FULL | design = DESIGN_WRITE_PARTIAL;
end;

-- power-on

startstate "power-on"
begin
  for i : Index do
    FreeEntry(i);
    ready[i] := false;
  end;
  for w : Word do
    next_value[w] := 1;
    for b : ByteIndex do
      bank[w][b] := 0;
      reference[w][b] := 0;
    end;
  end;
  merge_valid := false;
  undefine merge_entry;
  outcome_valid := false;
  undefine outcome_entry;
  undefine outcome_commit;
  quiet := 0;
end;

-- one clk_core cycle

ruleset arrival : 0..4; forecast_free : boolean; design : Design; design_word : Word do
  rule "cycle"
    (design != IDLE | design_word = WORD_W)
  ==>
  var commit : boolean;
      picked : boolean;
      pick : Index;
      free_slot : boolean;
      slot : Index;
      new_word : Word;
      new_kind : Kind;
      older_ready : boolean;
      read_data : Data;
      committing : boolean;
      committed_entry : Index;
      committed_word : Word;
  begin
    -- bank step for the entry picked last cycle
    commit := false;
    if merge_valid then
      alias entry : queue[merge_entry] do
        assert entry.valid & entry.picked "bank access of an entry not picked";

        if design = IDLE then
          commit := true;
        elsif design_word != entry.word then
          commit := false;
        elsif entry.kind = WRITE then
          commit := IsWrite(design);
        elsif design = DESIGN_READ | design = DESIGN_WRITE_FULL then
          commit := true;
        else
          commit := (FAULT = 2);
        end;

        if commit then
          for j : Index do
            assert !(queue[j].valid & age[j][merge_entry] & queue[j].word = entry.word
                     & !(outcome_valid & outcome_entry = j & outcome_commit))
              "host access passed an older access to its word";
          end;
        end;
      end;
    end;

    -- design access and the merged host access
    if IsWrite(design) then
      for b : ByteIndex do
        if Enabled(design, b) then
          bank[design_word][b] := 3;
          reference[design_word][b] := 3;
        end;
      end;
    end;
    if commit then
      alias entry : queue[merge_entry] do
        if entry.kind = WRITE then
          for b : ByteIndex do
            if !(design_word = entry.word & Enabled(design, b)) then
              bank[entry.word][b] := entry.value;
              reference[entry.word][b] := entry.value;
            end;
          end;
        else
          if design_word = entry.word & IsWrite(design) then
            for b : ByteIndex do
              if Enabled(design, b) then
                read_data[b] := 3;
              else
                read_data[b] := 0;
              end;
            end;
          else
            read_data := bank[entry.word];
          end;
          assert read_data = reference[entry.word] "host read returned wrong data";
        end;
      end;
    end;

    -- registered outcome from last cycle
    committing := false;
    if outcome_valid then
      assert queue[outcome_entry].valid & queue[outcome_entry].picked
        "merge outcome for an entry not picked";
      if outcome_commit then
        committing := true;
        committed_entry := outcome_entry;
        committed_word := queue[outcome_entry].word;
        FreeEntry(outcome_entry);
      else
        queue[outcome_entry].picked := false;
        if FAULT = 1 then
          for j : Index do
            if queue[j].valid & age[outcome_entry][j] & queue[j].word = queue[outcome_entry].word then
              dependency[j][outcome_entry] := true;
            end;
          end;
        end;
      end;
    end;

    outcome_valid := merge_valid;
    if merge_valid then
      outcome_entry := merge_entry;
      outcome_commit := commit;
    else
      undefine outcome_entry;
      undefine outcome_commit;
    end;

    -- select and slot pick from registered ready bits and age rows
    picked := false;
    if forecast_free then
      for i : Index do
        if ready[i] & !picked then
          older_ready := false;
          for j : Index do
            if ready[j] & age[j][i] then
              older_ready := true;
            end;
          end;
          if !older_ready then
            picked := true;
            pick := i;
          end;
        end;
      end;
    end;
    merge_valid := picked;
    if picked then
      merge_entry := pick;
      queue[pick].picked := true;
      if FAULT = 1 then
        for j : Index do
          dependency[j][pick] := false;
        end;
      end;
    else
      undefine merge_entry;
    end;

    -- new request into a slot that was free at the start of the cycle
    free_slot := false;
    if arrival > 0 then
      for i : Index do
        if !queue[i].valid & !free_slot & !(committing & committed_entry = i) then
          free_slot := true;
          slot := i;
        end;
      end;
    end;
    if free_slot then
      if arrival <= 2 then new_word := WORD_W; else new_word := WORD_X; end;
      if arrival % 2 = 1 then new_kind := WRITE; else new_kind := READ; end;
      queue[slot].valid := true;
      queue[slot].word := new_word;
      queue[slot].kind := new_kind;
      queue[slot].picked := false;
      if new_kind = WRITE then
        queue[slot].value := next_value[new_word];
        next_value[new_word] := 3 - next_value[new_word];
      end;
      for j : Index do
        if j != slot & queue[j].valid then
          age[j][slot] := true;
          dependency[slot][j] := (queue[j].word = new_word);
        end;
      end;

      -- The entry committing in this cycle is already freed, so the clear wins
      -- over the new row. A bit left set here would never clear.
      if committing & FAULT = 3 & committed_word = new_word then
        dependency[slot][committed_entry] := true;
      end;
    end;

    -- ready bits for the next select
    for i : Index do
      ready[i] := queue[i].valid & !queue[i].picked
        & !(exists j : Index do dependency[i][j] end);
    end;

    if arrival = 0 & forecast_free & design = IDLE then
      if quiet < DRAIN_BOUND then
        quiet := quiet + 1;
      end;
    else
      quiet := 0;
    end;
  end;
end;

-- properties

invariant "bank holds the in-order result"
  forall w : Word do bank[w] = reference[w] end;

invariant "picked entries are the ones in flight"
  forall i : Index do
    queue[i].picked = ((merge_valid & merge_entry = i) | (outcome_valid & outcome_entry = i))
  end;

invariant "queue drains while free slots come"
  quiet < DRAIN_BOUND | forall i : Index do !queue[i].valid end;
