// Per-flow scoreboard

package ddp_scoreboard;

  import ddp_ref::*;

  localparam bit [1:0] EVENT_UPDATE = 2'd0;
  localparam bit [1:0] EVENT_EXCEPTION = 2'd1;
  localparam bit [1:0] EVENT_MARKER = 2'd2;

  localparam bit [2:0] SEEN_COMMAND = 3'd0;
  localparam bit [2:0] SEEN_RELEASE = 3'd1;
  localparam bit [2:0] SEEN_EXCEPTION = 3'd2;
  localparam bit [2:0] SEEN_RESPONSE = 3'd3;

  // What a flow must still show on cpl_, in queue order
  typedef struct packed {
    bit [1:0] kind;
    bit [31:0] seq;
    bit [31:0] pb;
    bit [13:0] length;
    bit [2:0] code;
    bit [31:0] commands;
  } event_t;

  typedef struct packed {
    bit [127:0] data;
    bit first;
  } command_t;

  typedef struct packed {
    bit [2:0] kind;
    bit [127:0] data;
    bit [63:0] cycle;
  } sighting_t;

  class flow_book;
    command_t commands [$];
    event_t events [$];
    int commands_expected;
    int commands_seen;
    int open_segments;
    int markers_passed;
    int markers_answered;
    int updates;
    int releases;
    bit [31:0] released [$];
    bit held;
    bit first_lost;
    sighting_t sightings [$];

    function new();
      commands_expected = 0;
      commands_seen = 0;
      open_segments = 0;
      markers_passed = 0;
      markers_answered = 0;
      updates = 0;
      releases = 0;
      held = 0;
      first_lost = 0;
    endfunction

    function flow_book copy();
      flow_book twin;
      twin = new();
      twin.commands = commands;
      twin.events = events;
      twin.commands_expected = commands_expected;
      twin.commands_seen = commands_seen;
      twin.open_segments = open_segments;
      twin.markers_passed = markers_passed;
      twin.markers_answered = markers_answered;
      twin.updates = updates;
      twin.releases = releases;
      return twin;
    endfunction

    function void expect_outcome(segment_t s, outcome_t result);
      event_t item;
      open_segments++;
      item = '0;
      if (result.code == CODE_PLACED) begin
        for (int i = 0; i < int'(result.count); i++) begin
          commands.push_back({result.command[i], i == 0});
          commands_expected++;
        end
        if (result.update) begin
          item.kind = EVENT_UPDATE;
          item.seq = result.update_seq;
          item.commands = commands_expected;
          events.push_back(item);
          updates++;
        end
      end else begin
        item.kind = EVENT_EXCEPTION;
        item.seq = s.seq;
        item.pb = s.pb;
        item.length = s.length;
        item.code = result.code;
        item.commands = commands_expected;
        events.push_back(item);
      end
    endfunction

    function void expect_marker();
      event_t item;
      item = '0;
      item.kind = EVENT_MARKER;
      item.commands = commands_expected;
      events.push_back(item);
    endfunction

    function bit idle();
      return commands.size() == 0 && events.size() == 0 && !held;
    endfunction

    function bit quiet();
      return open_segments == 0 && !held;
    endfunction

    function string pending();
      string text;
      text = $sformatf("%0d commands and %0d records outstanding", commands.size(), events.size());
      if (commands.size() > 0)
        text = {text, $sformatf(", next command %h", commands[0].data)};
      if (events.size() > 0)
        text = {text, $sformatf(", next record kind %0d seq %h code %0d", events[0].kind, events[0].seq, events[0].code)};
      return text;
    endfunction

    function void pass_markers();
      while (events.size() > 0 && events[0].kind == EVENT_MARKER) begin
        void'(events.pop_front());
        markers_passed++;
      end
    endfunction

    function string take_command(bit [127:0] data);
      if (commands.size() == 0)
        return $sformatf("command %h with none expected", data);
      if (commands[0].data != data)
        return $sformatf("command %h, expected %h", data, commands[0].data);
      if (commands[0].first)
        open_segments--;
      void'(commands.pop_front());
      commands_seen++;
      return "";
    endfunction

    // Match a release against any pending update before the next exception
    // or marker. The older updates were merged into it.
    function string take_release(bit [31:0] seq);
      int found;
      string updates_text;
      pass_markers();
      found = -1;
      updates_text = "";
      for (int i = 0; i < events.size(); i++) begin
        if (events[i].kind != EVENT_UPDATE)
          break;
        updates_text = {updates_text, $sformatf(" %h", events[i].seq)};
        if (events[i].seq == seq) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        if (events.size() == 0)
          return $sformatf("release %h with no update expected", seq);
        if (events[0].kind != EVENT_UPDATE)
          return $sformatf("release %h, expected an exception record of seq %h code %0d", seq, events[0].seq, events[0].code);
        return $sformatf("release %h is none of the pending updates:%s", seq, updates_text);
      end
      if (events[found].commands > commands_seen)
        return $sformatf("release %h after %0d of the flow's commands, %0d must be accepted first",
                         seq, commands_seen, events[found].commands);
      for (int i = 0; i <= found; i++)
        void'(events.pop_front());
      releases++;
      released.push_back(seq);
      return "";
    endfunction

    function string take_exception(bit [63:0] first_word, bit [63:0] second_word);
      event_t item;
      bit [31:0] seq;
      bit [2:0] code;
      bit [13:0] length;
      bit [31:0] pb;
      seq = first_word[31:0];
      code = first_word[43:41];
      length = first_word[57:44];
      pb = second_word[31:0];
      pass_markers();
      if (events.size() == 0)
        return $sformatf("exception record seq %h code %0d with none expected", seq, code);
      item = events[0];
      if (item.kind != EVENT_EXCEPTION)
        return $sformatf("exception record seq %h code %0d while release %h is due", seq, code, item.seq);
      if (seq != item.seq || code != item.code || length != item.length || pb != item.pb)
        return $sformatf("exception record seq %h code %0d length %0d pb %h, expected seq %h code %0d length %0d pb %h",
                         seq, code, length, pb, item.seq, item.code, item.length, item.pb);
      if (item.commands > commands_seen)
        return $sformatf("exception record after %0d of the flow's commands, %0d must be accepted first",
                         commands_seen, item.commands);
      void'(events.pop_front());
      open_segments--;
      return "";
    endfunction

    // Note a lost first word, whose second word follows on its own
    function string take_lost();
      pass_markers();
      if (events.size() > 0 && events[0].kind == EVENT_EXCEPTION && !first_lost) begin
        first_lost = 1;
        return "";
      end
      if (events.size() == 0 || events[0].kind != EVENT_UPDATE)
        return "lost record where no release was due";
      void'(events.pop_front());
      return "";
    endfunction

    // Take an exception whose second word was lost
    function string take_first_word(bit [63:0] first_word);
      event_t item;
      pass_markers();
      if (events.size() == 0 || events[0].kind != EVENT_EXCEPTION)
        return $sformatf("exception word %h before a lost word, with no exception due", first_word);
      item = events[0];
      if (first_word[31:0] != item.seq || first_word[43:41] != item.code || first_word[57:44] != item.length)
        return $sformatf("exception word %h before a lost word, expected seq %h code %0d length %0d", first_word,
                         item.seq, item.code, item.length);
      if (item.commands > commands_seen)
        return $sformatf("exception record after %0d of the flow's commands, %0d must be accepted first",
                         commands_seen, item.commands);
      void'(events.pop_front());
      open_segments--;
      return "";
    endfunction

    function string take_second_word(bit [31:0] pb);
      event_t item;
      if (!first_lost)
        return $sformatf("second exception word (pb %h) without its first", pb);
      first_lost = 0;
      item = events[0];
      if (pb != item.pb)
        return $sformatf("second exception word after a lost first word has pb %h, expected %h", pb, item.pb);
      if (item.commands > commands_seen)
        return $sformatf("exception record after %0d of the flow's commands, %0d must be accepted first",
                         commands_seen, item.commands);
      void'(events.pop_front());
      open_segments--;
      return "";
    endfunction

    function string take_evict_response();
      string text;
      text = "";
      if (commands.size() > 0)
        text = $sformatf("evict answered with %0d commands of the flow not yet accepted", commands.size());
      if (events.size() > 0 && events[0].kind == EVENT_MARKER) begin
        void'(events.pop_front());
        markers_passed++;
      end
      if (markers_passed <= markers_answered && text == "")
        text = $sformatf("evict answered before the flow's records left (%s)", pending());
      markers_answered++;
      return text;
    endfunction

    // Play back what a held flow showed, with or without a request
    function string replay(sighting_t seen [$], bit [127:0] answer, bit requested = 1);
      string text;
      bit answered;
      answered = 0;
      foreach (seen[i]) begin
        case (seen[i].kind)
          SEEN_COMMAND: text = take_command(seen[i].data);
          SEEN_RELEASE: text = take_release(seen[i].data[31:0]);
          SEEN_EXCEPTION: text = take_exception(seen[i].data[63:0], seen[i].data[127:64]);
          default: begin
            text = "";
            answered = 1;
            if (!requested)
              text = $sformatf("context response %h with no request", seen[i].data);
            else if (seen[i].data != answer)
              text = $sformatf("context response %h, expected %h", seen[i].data, answer);
            else if (answer[127:126] == OP_EVICT)
              text = take_evict_response();
          end
        endcase
        if (text != "")
          return text;
      end
      if (requested && !answered)
        return "no context response";
      if (!idle())
        return pending();
      return "";
    endfunction
  endclass

endpackage
