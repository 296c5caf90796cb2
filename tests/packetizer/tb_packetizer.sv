// ============================================================================
// tb_packetizer.sv    Packetizer lines cut short by a line start
// ============================================================================

`timescale 1ns / 1ps

module tb_packetizer;

  import splitter_pkg::*;

  // ==========================================================================
  // Clock and cycle count
  // ==========================================================================

  logic   clk   = 1'b0;
  longint cycle = 0;

  always #5 clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  // Stimulus changes 1 ns after an edge, so a value set while the count
  // reads n is present in cycle n and taken at the edge that ends it.
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step();
  endtask

  // ==========================================================================
  // Packetizers of both outputs
  // ==========================================================================

  logic         rst        = 1'b1;
  logic         line_start = 1'b0;
  logic         line_send  = 1'b0;
  logic [13:0]  line_lc    = '0;
  logic [11:0]  line_ln    = '0;
  logic         line_ps    = 1'b0;
  logic [7:0]   line_pic   = 8'hFF;
  descriptor_t  line_desc        [2];
  logic         row_read         [2];
  logic [11:0]  row_read_address [2];
  logic [127:0] row_read_data    [2];
  logic [31:0]  word             [2];
  logic         line_cut         [2];

  initial begin
    line_desc[0] = '0;
    line_desc[1] = '0;
  end

  for (genvar h = 0; h < 2; h++) begin : output_link
    packetizer #(.HALF(h)) framer (
      .clk              (clk),
      .rst              (rst),
      .line_start       (line_start),
      .line_send        (line_send),
      .line_lc          (line_lc),
      .line_ln          (line_ln),
      .line_ps          (line_ps),
      .line_pic         (line_pic),
      .line_desc        (line_desc),
      .row_read         (row_read[h]),
      .row_read_address (row_read_address[h]),
      .row_read_data    (row_read_data[h]),
      .word             (word[h]),
      .line_cut         (line_cut[h])
    );
  end

  // ==========================================================================
  // Queue rows
  // ==========================================================================
  // A row read in cycle t reaches the packetizer in cycle t+2 and stays there
  // until the next row read arrives, as at the queue RAM's output register.

  logic [127:0] rows        [2][QUEUE_ROWS];
  logic [127:0] row_latched [2];
  logic         row_pending [2];

  always @(posedge clk)
    for (int h = 0; h < 2; h++) begin
      if (row_read[h])
        row_latched[h] <= rows[h][row_read_address[h]];
      row_pending[h] <= row_read[h];
      if (row_pending[h])
        row_read_data[h] <= row_latched[h];
    end

  // ==========================================================================
  // Output record
  // ==========================================================================

  logic [31:0] stream [2][$];
  bit          cut_at [2][longint];

  always @(posedge clk)
    for (int h = 0; h < 2; h++) begin
      stream[h].push_back(word[h]);
      if (line_cut[h])
        cut_at[h][cycle] = 1'b1;
    end

  // ==========================================================================
  // Results
  // ==========================================================================

  localparam string RULE_SYNC   = "sync then line word";
  localparam string RULE_CHECK  = "parameter check";
  localparam string RULE_NEXT   = "next line exact";
  localparam string RULE_PREFIX = "cut line words";
  localparam string RULE_CUT    = "line cut flag";
  localparam string RULE_REACH  = "sweep reach";

  int    passed = 0;
  int    failed = 0;
  int    failures_by_rule [string];
  string context_text = "start-up";

  function automatic void check(input bit condition, input string rule, input string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failures_by_rule.exists(rule)) failures_by_rule[rule]++;
      else failures_by_rule[rule] = 1;
      if (failed <= 60) $display("FAIL [%s] %s: %s", rule, context_text, what);
    end
  endfunction

  // ==========================================================================
  // Random source
  // ==========================================================================
  // A fixed xorshift sequence, so that every simulator sees the same lines.

  int unsigned random_state = 32'h1ACF_0001;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // ==========================================================================
  // Checks of the link format
  // ==========================================================================

  typedef logic [7:0] bytes_t [$];
  typedef logic [31:0] words_t [$];

  function automatic logic [7:0] crc8(input bytes_t data);
    logic [7:0] value = 8'h00;
    foreach (data[i]) begin
      value ^= data[i];
      repeat (8) value = value[7] ? {value[6:0], 1'b0} ^ 8'h07 : {value[6:0], 1'b0};
    end
    return value;
  endfunction

  function automatic logic [15:0] crc16(input bytes_t data);
    logic [15:0] value = 16'hFFFF;
    foreach (data[i]) begin
      value ^= {data[i], 8'h00};
      repeat (8) value = value[15] ? {value[14:0], 1'b0} ^ 16'h1021 : {value[14:0], 1'b0};
    end
    return value;
  endfunction

  function automatic logic [31:0] crc32(input bytes_t data);
    logic [31:0] value = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      value ^= {24'h0, data[i]};
      repeat (8) value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
    end
    return ~value;
  endfunction

  function automatic logic [31:0] line_word(input logic [11:0] ln, input logic blank, input logic ps,
                                            input int half, input logic [7:0] pic);
    logic [23:0] fields;
    bytes_t      checked;
    fields  = {pic, 1'b0, 1'(half), ps, blank, ln};
    checked = '{fields[23:16], fields[15:8], fields[7:0]};
    return {crc8(checked), fields};
  endfunction

  function automatic bytes_t header(input logic [7:0] kind, input logic [7:0] pic, input logic [13:0] lc,
                                    input logic [11:0] ln, input int slice, input int length);
    bytes_t      beat;
    logic [15:0] value;
    beat  = '{kind, pic, {2'b00, lc[13:8]}, lc[7:0], {4'h0, ln[11:8]}, ln[7:0], 8'(slice), 8'h00,
              8'(length >> 8), 8'(length), 8'h00, 8'h00, 8'h00, 8'h00};
    value = crc16(beat);
    beat.push_back(value[15:8]);
    beat.push_back(value[7:0]);
    return beat;
  endfunction

  function automatic words_t to_words(input bytes_t data);
    words_t words;
    for (int i = 0; i + 3 < data.size(); i += 4)
      words.push_back({data[i], data[i+1], data[i+2], data[i+3]});
    return words;
  endfunction

  // Byte b of a row sits in bits 8b+7 to 8b, and the first byte of a word in
  // bits 31 to 24.
  function automatic void store_rows(input int half, input int first_row, input bytes_t data);
    for (int r = 0; 16 * r < data.size(); r++) begin
      logic [127:0] row = '0;
      for (int b = 0; b < 16 && 16 * r + b < data.size(); b++)
        row[8*b +: 8] = data[16*r + b];
      rows[half][first_row + r] = row;
    end
  endfunction

  // ==========================================================================
  // Lines
  // ==========================================================================

  localparam int SYNC_DELAY    = 19;   // line start to the sync word at the output register
  localparam int PCRC_POSITION = 37;   // sync, line word, header beat, 31 payload words

  typedef enum int {BLANK, SENT, FIRST} kind_t;

  function automatic string kind_name(input kind_t kind);
    case (kind)
      BLANK:   return "blank";
      SENT:    return "sent";
      default: return "first";
    endcase
  endfunction

  class Line;
    kind_t       kind;
    bit          may_cut;
    string       label;
    longint      start;
    logic        send;
    logic        ps;
    logic [13:0] lc;
    logic [11:0] ln;
    logic [7:0]  pic;
    descriptor_t desc [2];
    logic [31:0] words [2][$];
  endclass

  Line         lines [$];
  logic [13:0] lc_next  = 14'd16370;
  logic [7:0]  pic_next = 8'd250;

  // source parameter set, HALF 0xFF, with its own PCRC
  function automatic bytes_t source_parameters(input int slices);
    bytes_t      set;
    int          swidth;
    int          height;
    int          total;
    int          bpp;
    logic [31:0] value;
    swidth = random_range(64, 3840 / slices);
    height = random_range(8, 2160);
    total  = random_range(height + 1, 4095);
    bpp    = random_range(16, 480);
    set    = '{8'((swidth * slices) >> 8), 8'(swidth * slices), 8'(height >> 8), 8'(height),
               8'(total >> 8), 8'(total), 8'(slices), 8'hFF, 8'(swidth >> 8), 8'(swidth),
               8'((3840 / slices) >> 8), 8'(3840 / slices), 8'(bpp >> 8), 8'(bpp)};
    while (set.size() < 124)
      set.push_back(8'(random_range(1, 255)));
    value = crc32(set);
    set.push_back(value[31:24]);
    set.push_back(value[23:16]);
    set.push_back(value[15:8]);
    set.push_back(value[7:0]);
    return set;
  endfunction

  function automatic bytes_t regenerated_parameters(input bytes_t source, input int half);
    bytes_t      set;
    int          width;
    logic [31:0] value;
    set    = source[0:123];
    width  = {set[8], set[9]} * set[6] / 2;
    set[0] = 8'(width >> 8);
    set[1] = 8'(width);
    set[6] = set[6] >> 1;
    set[7] = 8'(half);
    value  = crc32(set);
    set.push_back(value[31:24]);
    set.push_back(value[23:16]);
    set.push_back(value[15:8]);
    set.push_back(value[7:0]);
    return set;
  endfunction

  // A line's rows and ring entry are written before it starts, and its
  // expected words are kept for both outputs. Chunk payload bytes are never
  // zero and the last chunk of a line ends at most three bytes short of a
  // row, so that the last word of every line is not an idle word and a lost
  // last word shows on the output.
  function automatic Line plan_line(input kind_t kind, input logic [7:0] pic, input logic [11:0] ln,
                                    input logic ps, input int slices, input int shortest,
                                    input int longest, input bit may_cut, input string label);
    Line    line = new();
    bytes_t source;
    line.kind    = kind;
    line.may_cut = may_cut;
    line.label   = label;
    line.send    = kind != BLANK;
    line.ps      = kind == FIRST ? 1'b1 : ps;
    line.lc      = lc_next;
    line.ln      = kind == FIRST ? 12'd0 : ln;
    line.pic     = pic;
    lc_next      = lc_next + 1'b1;

    if (kind == FIRST) begin
      source = source_parameters(slices);
      for (int h = 0; h < 2; h++)
        store_rows(h, RING_BASE + RING_STRIDE * int'(pic[2:0]), source);
    end

    for (int h = 0; h < 2; h++) begin
      int     chunks = slices / 2;
      int     row    = SLOT_ROWS * int'(line.lc[4:0]);
      words_t words;

      line.desc[h]          = '0;
      line.desc[h].lc       = line.lc;
      line.desc[h].pic      = pic;
      line.desc[h].ln       = line.ln;
      line.desc[h].ps       = line.ps;
      line.desc[h].blank    = !line.send;
      line.desc[h].complete = 1'b1;

      words = '{LINE_SYNC, line_word(line.ln, !line.send, line.ps, h, pic)};

      if (kind == FIRST) begin
        bytes_t packet = header(TYPE_PARAM, pic, line.lc, 12'd0, 0, PARAM_BYTES);
        packet = {packet, regenerated_parameters(source, h)};
        words  = {words, to_words(packet)};
        for (int j = 6; j <= PCRC_POSITION; j++)
          if (words[j] == IDLE_WORD)
            $fatal(1, "tb_packetizer: a parameter word of %s is idle, choose another seed", label);
      end

      for (int k = 0; k < chunks; k++) begin
        int     length = random_range(shortest, longest);
        bytes_t payload;
        bytes_t packet;
        if (k == chunks - 1)
          length = 16 * ((length + 15) / 16) - random_range(0, 3);
        line.desc[h].length[k] = 10'(length);
        if (!line.send)
          continue;
        for (int b = 0; b < length; b++)
          payload.push_back(8'(random_range(1, 255)));
        store_rows(h, row, payload);
        row += (length + 15) / 16;
        while (payload.size() % 16 != 0)
          payload.push_back(8'h00);
        packet = {header(TYPE_CHUNK, pic, line.lc, line.ln, k, length), payload};
        words  = {words, to_words(packet)};
      end

      for (int j = 1; j < words.size(); j++)
        if (words[j] == LINE_SYNC)
          $fatal(1, "tb_packetizer: %s holds a sync word inside the line, choose another seed", label);
      line.words[h] = words;
    end
    return line;
  endfunction

  // The fields change with the line start and hold until the next one, as
  // the timing generator drives them.
  task automatic drive_line(input Line line);
    line.start   = cycle;
    line_start   = 1'b1;
    line_send    = line.send;
    line_lc      = line.lc;
    line_ln      = line.ln;
    line_ps      = line.ps;
    line_pic     = line.pic;
    line_desc[0] = line.desc[0];
    line_desc[1] = line.desc[1];
    lines.push_back(line);
  endtask

  function automatic int longest_line(input Line line);
    return line.words[0].size() > line.words[1].size() ? line.words[0].size() : line.words[1].size();
  endfunction

  // ==========================================================================
  // Cut sweep
  // ==========================================================================
  // Line A starts, and line B starts offset cycles later. B is a sent line,
  // the first line of the next picture or a blank line in turn, and is given
  // room to finish before the next A.

  localparam int OFFSET_LAST = 240;

  task automatic cut_sweep(input kind_t kind, input int slices);
    int shortest = slices == 4 ? 100 : 40;
    int longest  = slices == 4 ? 260 : 130;

    for (int offset = 1; offset <= OFFSET_LAST; offset++) begin
      Line         first;
      Line         second;
      kind_t       next_kind;
      logic [7:0]  pic;
      logic [11:0] ln;
      string       label;

      pic   = kind == FIRST ? pic_next : pic_next - 1'b1;
      ln    = 12'(random_range(1, 2000));
      label = $sformatf("%s line, %0d slices, cut at %0d", kind_name(kind), slices, offset);
      if (kind == FIRST)
        pic_next = pic_next + 1'b1;
      first = plan_line(kind, pic, ln, kind == BLANK && offset % 4 == 0, slices, shortest, longest,
                        1'b1, label);

      next_kind = kind_t'(offset % 3 == 0 ? SENT : offset % 3 == 1 ? FIRST : BLANK);
      label     = $sformatf("%s line after the %s line, %0d slices, cut at %0d", kind_name(next_kind),
                            kind_name(kind), slices, offset);
      if (next_kind == FIRST) begin
        pic      = pic_next;
        pic_next = pic_next + 1'b1;
      end
      second = plan_line(next_kind, pic, first.ln + 1'b1, 1'b0, slices, 16, 200, 1'b0, label);

      drive_line(first);
      step();
      line_start = 1'b0;
      idle(offset - 1);
      drive_line(second);
      step();
      line_start = 1'b0;
      idle(SYNC_DELAY + longest_line(second) + 8);
    end
  endtask

  // ==========================================================================
  // Analysis
  // ==========================================================================

  int    reach          [string];
  string kind_name_list [3] = '{"blank", "sent", "first"};

  function automatic void count_reach(input string name);
    if (reach.exists(name)) reach[name]++;
    else reach[name] = 1;
  endfunction

  function automatic void analyse_line(input int half, input int number);
    Line    line  = lines[number];
    longint first = line.start + SYNC_DELAY;
    longint last  = number + 1 < lines.size() ? lines[number + 1].start + SYNC_DELAY : stream[half].size();
    int     room  = int'(last - first);
    int     size  = line.words[half].size();
    int     whole = 0;
    int     wrong = -1;
    bit     lost;
    string  key;

    context_text = $sformatf("half %0d, %s, line start at cycle %0d", half, line.label, line.start);
    key          = $sformatf("%s %0d", kind_name(line.kind), half);

    // longest prefix of the expected words, then idle words only
    while (whole < room && whole < size && stream[half][first + whole] == line.words[half][whole])
      whole++;
    for (int j = whole; j < room; j++)
      if (stream[half][first + j] != IDLE_WORD) begin
        wrong = j;
        break;
      end

    // every sync word at a line start, followed by its own line word
    for (int j = 0; j < room; j++)
      if (stream[half][first + j] == LINE_SYNC) begin
        if (j != 0)
          check(1'b0, RULE_SYNC, $sformatf("sync word at cycle %0d, %0d cycles into the line", first + j, j));
        else
          check(stream[half][first + 1] == line.words[half][1], RULE_SYNC,
                $sformatf("sync word at cycle %0d followed by 0x%08h, line word 0x%08h", first,
                          stream[half][first + 1], line.words[half][1]));
      end

    // a whole parameter packet checked from the words sent
    if (line.kind == FIRST && room > PCRC_POSITION && whole >= 6) begin
      bit     sent_whole = 1'b1;
      bytes_t sent;
      for (int j = 6; j <= PCRC_POSITION; j++)
        if (stream[half][first + j] == IDLE_WORD)
          sent_whole = 1'b0;
      if (sent_whole) begin
        for (int j = 6; j < PCRC_POSITION; j++)
          for (int b = 3; b >= 0; b--)
            sent.push_back(stream[half][first + j][8*b +: 8]);
        check(crc32(sent) == stream[half][first + PCRC_POSITION], RULE_CHECK,
              $sformatf("PCRC 0x%08h at cycle %0d, 0x%08h over the bytes sent",
                        stream[half][first + PCRC_POSITION], first + PCRC_POSITION, crc32(sent)));
        if (line.may_cut && whole < size)
          count_reach({key, " packet whole, line cut"});
      end else if (line.may_cut)
        count_reach({key, " packet cut"});
    end

    if (!line.may_cut) begin
      int j = whole < size ? whole : wrong;
      if (size > room)
        $fatal(1, "tb_packetizer: %s has %0d words and room for %0d", line.label, size, room);
      check(whole == size && wrong < 0, RULE_NEXT,
            $sformatf("word %0d at cycle %0d reads 0x%08h for 0x%08h", j, first + j, stream[half][first + j],
                      j < size ? line.words[half][j] : IDLE_WORD));
    end else begin
      check(wrong < 0, RULE_PREFIX,
            $sformatf("word %0d at cycle %0d reads 0x%08h for 0x%08h or idle", wrong, first + wrong,
                      stream[half][first + wrong], wrong < size ? line.words[half][wrong] : IDLE_WORD));
      if (whole == 0)
        count_reach({key, " left nothing"});
      else if (whole == 1)
        count_reach({key, " left a bare sync word"});
      else if (whole < size && stream[half][first + size - 1] != line.words[half][size - 1])
        count_reach({key, " cut after its line word"});
      else
        count_reach({key, " left whole"});
    end

    // line_cut in the three cycles after the next line start, when that start
    // drops the last word, and before a pulse that the start after it can give
    if (number + 1 < lines.size()) begin
      longint next_start = lines[number + 1].start;
      longint window_end = next_start + 3;
      int     pulses     = 0;
      if (number + 2 < lines.size() && lines[number + 2].start < window_end)
        window_end = lines[number + 2].start;
      lost = size > room || stream[half][first + size - 1] != line.words[half][size - 1];
      for (longint c = next_start + 1; c <= window_end; c++)
        if (cut_at[half].exists(c)) begin
          pulses++;
          cut_at[half].delete(c);
        end
      check(pulses == (lost ? 1 : 0), RULE_CUT,
            $sformatf("%0d line_cut pulses at the next line start, last word %s", pulses,
                      lost ? "lost" : "sent"));
    end
  endfunction

  task automatic analyse();
    longint stray;

    for (int h = 0; h < 2; h++) begin
      for (longint c = 0; c < lines[0].start + SYNC_DELAY; c++)
        check(stream[h][c] == IDLE_WORD, RULE_NEXT, $sformatf("word 0x%08h at cycle %0d before the first line",
                                                              stream[h][c], c));
      foreach (lines[n])
        analyse_line(h, n);
      context_text = $sformatf("half %0d", h);
      if (cut_at[h].first(stray))
        do
          check(1'b0, RULE_CUT, $sformatf("line_cut pulse at cycle %0d without a line start", stray));
        while (cut_at[h].next(stray));
    end

    // the sweep must reach every outcome of a cut on each output
    context_text = "sweep";
    for (int h = 0; h < 2; h++)
      foreach (kind_name_list[k]) begin
        string key = $sformatf("%s %0d", kind_name_list[k], h);
        check(reach.exists({key, " left nothing"}), RULE_REACH, {key, ": no cut left nothing"});
        check(reach.exists({key, " left whole"}), RULE_REACH, {key, ": no line left whole"});
        if (kind_name_list[k] != "blank")
          check(reach.exists({key, " cut after its line word"}), RULE_REACH,
                {key, ": no cut after the line word"});
        if (kind_name_list[k] == "first") begin
          check(reach.exists({key, " packet whole, line cut"}), RULE_REACH,
                {key, ": no whole parameter packet on a cut line"});
          check(reach.exists({key, " packet cut"}), RULE_REACH, {key, ": no cut parameter packet"});
        end
      end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    idle(4);
    rst = 1'b0;
    idle(8);

    for (int slices = 4; slices <= 8; slices += 4) begin
      cut_sweep(BLANK, slices);
      cut_sweep(SENT, slices);
      cut_sweep(FIRST, slices);
    end
    idle(SYNC_DELAY + 4);

    analyse();

    context_text = "summary";
    $display("lines %0d, cycles %0d", lines.size(), cycle);
    foreach (reach[name]) $display("outcome %-40s %0d", name, reach[name]);
    foreach (failures_by_rule[rule]) $display("failed rule %-24s %0d", rule, failures_by_rule[rule]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "packetizer testbench failed");
    $finish;
  end

endmodule
