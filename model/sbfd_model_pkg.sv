// ============================================================================
// sbfd_model_pkg.sv : reference model of the SBFD engine
// ============================================================================
package sbfd_model_pkg;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================
  localparam int SESSIONS        = sbfd_pkg::SESSIONS;
  localparam int PASS_CYCLES     = 2 * SESSIONS;
  localparam int HEADER_LATENCY  = 10;
  localparam int BANKS           = 4;
  localparam int QUEUE_DEPTH     = 4;
  localparam int TABLE_ENTRIES   = 16;
  localparam int SLICE_REPORTS   = 8;
  localparam int BAND_REPORTS    = 32;
  localparam int MAX_MULTIPLIER  = 5;

  // Configuration timing, in cycles from the one in which the register port
  // takes a write. Its request is on the slices' pins from the fourth core
  // edge after that cycle ends (interface, section 2.1). The configured
  // operation follows four cycles later, and any other write acts two
  // cycles ahead of that (interface, section 3.4).
  localparam int REQUEST_LATENCY  = 1 + 4;
  localparam int CONFIG_LATENCY   = REQUEST_LATENCY + 4;
  localparam int REGISTER_ADVANCE = 2;

  // A written slice register holds its value from the seventh core edge
  // after the AXI edge that takes the write, in every slice (interface,
  // section 2.1). Counted from the cycle that ends with that AXI edge, the
  // value is first seen in cycle 8.
  localparam int REGISTER_WRITE_CYCLES = CONFIG_LATENCY - REGISTER_ADVANCE + 1;

  localparam logic [15:0] SBFD_PORT = 16'd7784;
  localparam logic [31:0] ID_VALUE  = 32'h5BFD_0100;

  localparam logic [2:0] STATUS_OFF  = 3'd0;
  localparam logic [2:0] STATUS_DOWN = 3'd1;
  localparam logic [2:0] STATUS_UP0  = 3'd2;

  localparam logic [1:0] KIND_RTT  = 2'd1;
  localparam logic [1:0] KIND_UP   = 2'd2;
  localparam logic [1:0] KIND_DOWN = 2'd3;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [17:0] BAND_ID           = 18'h00000;
  localparam logic [17:0] BAND_SCRATCH      = 18'h00004;
  localparam logic [17:0] BAND_REPORT_COUNT = 18'h00008;
  localparam logic [17:0] BAND_REPORT_DROPS = 18'h0000C;
  localparam logic [17:0] BAND_REPORT_LO    = 18'h00010;
  localparam logic [17:0] BAND_REPORT_HI    = 18'h00014;
  localparam logic [17:0] BAND_TIME_LO      = 18'h00018;
  localparam logic [17:0] BAND_TIME_HI      = 18'h0001C;
  localparam logic [17:0] BROADCAST_BASE    = 18'h0C000;
  localparam logic [17:0] SLICE_BASE        = 18'h10000;
  localparam int          WINDOW_BYTES      = 'h4000;

  localparam logic [13:0] REG_CTRL          = 14'h000;
  localparam logic [13:0] REG_DISC_PREFIX   = 14'h004;
  localparam logic [13:0] REG_INTERVAL      = 14'h008;
  localparam logic [13:0] REG_SLICE_INFO    = 14'h00C;
  localparam logic [13:0] REG_COUNTERS      = 14'h040;
  localparam logic [13:0] REG_REFLECTOR     = 14'h100;
  localparam logic [13:0] REG_STATUS        = 14'h1000;
  localparam logic [13:0] REG_CONTEXT       = 14'h2000;

  localparam int CNT_HEADERS     = 0;
  localparam int CNT_REFLECTED   = 1;
  localparam int CNT_REPLIES     = 2;
  localparam int CNT_ACCEPTED    = 3;
  localparam int CNT_REJECTED    = 4;
  localparam int CNT_UNCHECKED   = 5;
  localparam int CNT_PROBES      = 6;
  localparam int CNT_DEFERRED    = 7;
  localparam int CNT_REPORT_LOSS = 8;
  localparam int COUNTERS        = 9;

  localparam logic [2:0] CTRL_REFLECT = 3'b001;
  localparam logic [2:0] CTRL_MATCH   = 3'b010;
  localparam logic [2:0] CTRL_SWEEP   = 3'b100;

  function automatic string counter_name(int index);
    case (index)
      CNT_HEADERS:     return "HEADERS";
      CNT_REFLECTED:   return "REFLECTED";
      CNT_REPLIES:     return "REPLIES";
      CNT_ACCEPTED:    return "ACCEPTED";
      CNT_REJECTED:    return "REJECTED";
      CNT_UNCHECKED:   return "UNCHECKED";
      CNT_PROBES:      return "PROBES";
      CNT_DEFERRED:    return "DEFERRED";
      default:         return "REPORT_LOSS";
    endcase
  endfunction

  // ==========================================================================
  // Records
  // ==========================================================================
  typedef struct packed {
    logic         valid;
    logic [12:0]  meta;
    logic [127:0] src_addr;
    logic [127:0] dst_addr;
    logic [15:0]  src_port;
    logic [15:0]  dst_port;
    logic [1:0]   state;
    logic [31:0]  my_disc;
    logic [31:0]  your_disc;
    logic [15:0]  seq;
    logic [31:0]  stamp;
  } header_t;

  typedef enum int {HDR_PLAIN, HDR_REQUEST, HDR_REPLY} header_kind_e;

  typedef struct {
    logic [2:0]  slice;
    logic [9:0]  session;
    logic [2:0]  flags;
    logic [31:0] disc;
    logic [15:0] segment;
    logic [15:0] seq;
    logic [47:0] stamp;
  } descriptor_t;

  // The visit cycle is the slice's cycle A; the bench turns it into time.
  typedef struct {
    descriptor_t fields;
    longint      visit_cycle;
  } probe_t;

  typedef struct {
    logic [1:0]  kind;
    logic [2:0]  slice;
    logic [9:0]  session;
    logic [15:0] seq;
    longint      rx_cycle;
    longint      tx_cycle;
    longint      op_cycle;
  } report_t;

  typedef struct {
    logic [9:0]  session;
    logic [31:0] my_disc;
    logic [15:0] seq;
    longint      rx_cycle;
    longint      enter_cycle;
  } check_entry_t;

  typedef struct {
    check_entry_t entry;
    longint       start_cycle;
  } check_t;

  typedef struct {
    logic [9:0] session;
    longint     visit_cycle;
  } visit_t;

  typedef struct {
    longint      cycle;
    logic [11:0] word;
    logic [31:0] data;
  } write_op_t;

  // One event in a session's transmit record: a probe (valid) or a
  // configuration (invalid), stamped with the cycle from which checks see it.
  typedef struct {
    longint      cycle;
    logic        valid;
    logic [15:0] seq;
  } record_event_t;

  // ==========================================================================
  // Encodings
  // ==========================================================================
  function automatic descriptor_t decode_descriptor(logic [127:0] data);
    descriptor_t d;
    d.slice   = data[127:125];
    d.session = data[124:115];
    d.flags   = data[114:112];
    d.disc    = data[111:80];
    d.segment = data[79:64];
    d.seq     = data[63:48];
    d.stamp   = data[47:0];
    return d;
  endfunction

  function automatic logic [63:0] encode_report(logic [1:0] kind, logic [2:0] slice,
                                                logic [9:0] session, logic [15:0] seq,
                                                logic [31:0] rtt);
    return {rtt, kind, slice, 1'b0, session, seq};
  endfunction

  function automatic logic [31:0] round_trip(logic [47:0] rx, logic [47:0] tx);
    logic [47:0] diff;
    diff = rx - tx;
    return (diff[47:32] != 0) ? 32'hFFFF_FFFF : diff[31:0];
  endfunction

  function automatic logic [31:0] probe_disc(logic [18:0] prefix, logic [2:0] slice,
                                             logic [9:0] session);
    return {prefix, slice, session};
  endfunction

  function automatic bit multiplier_ok(logic [31:0] config_word);
    return !config_word[0] || (config_word[15:8] >= 1 && config_word[15:8] <= MAX_MULTIPLIER);
  endfunction

  function automatic bit status_up(logic [2:0] status);
    return status >= STATUS_UP0;
  endfunction

  // ==========================================================================
  // Slice model
  // ==========================================================================
  class sbfd_slice_model;

    int          id;
    longint      cycle;
    bit          exact_sweep;

    // registers
    logic [2:0]  ctrl;
    logic [18:0] prefix;
    logic [31:0] interval;
    logic [31:0] table_disc  [TABLE_ENTRIES];
    logic        table_valid [TABLE_ENTRIES];
    logic [31:0] staging_disc;
    int unsigned counters    [COUNTERS];

    // sessions
    logic [2:0]  status  [SESSIONS];
    logic        due     [SESSIONS];
    logic [63:0] contexts [SESSIONS];
    int          due_count;
    int          swept_visits;
    record_event_t records [SESSIONS][$];
    longint      config_cycles [SESSIONS][$];

    // sweep and rounds
    longint      timer;
    bit          pending;
    bit          interval_written;
    logic [15:0] seq_next;
    visit_t      probes_in_flight[$];

    // matcher
    check_entry_t queues [BANKS][$];
    int           queue_start [BANKS];
    check_t       checks_in_flight[$];
    longint       bank_busy [BANKS][$];

    // header pipeline, by input cycle modulo 16
    header_t      stage1_header;
    bit           stage1_live;
    longint       stage1_cycle;
    header_t      out_header [16];
    header_kind_e out_kind   [16];
    bit           out_live   [16];

    // configuration writes waiting for their cycle
    write_op_t    writes[$];

    // outputs to the bench
    probe_t       probes_out[$];
    report_t      reports_out[$];

    function new(int slice_id);
      id = slice_id;
      exact_sweep = 1;
      for (int s = 0; s < SESSIONS; s++)
        contexts[s] = '0;
      reset();
    endfunction

    // ------------------------------------------------------------------ reset
    // Context words live in SRAM and survive; everything else clears.
    function void reset();
      cycle = 0;
      ctrl = '0;
      prefix = '0;
      interval = '0;
      staging_disc = '0;
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        table_disc[i] = '0;
        table_valid[i] = 1'b0;
      end
      for (int i = 0; i < COUNTERS; i++)
        counters[i] = 0;
      for (int s = 0; s < SESSIONS; s++) begin
        status[s] = STATUS_OFF;
        due[s] = 1'b0;
        records[s].delete();
        config_cycles[s].delete();
      end
      due_count = 0;
      swept_visits = 0;
      timer = 0;
      pending = 1'b0;
      interval_written = 1'b0;
      seq_next = 16'd1;
      probes_in_flight.delete();
      for (int b = 0; b < BANKS; b++) begin
        queues[b].delete();
        bank_busy[b].delete();
      end
      checks_in_flight.delete();
      stage1_live = 1'b0;
      stage1_cycle = -1;
      stage1_header = '0;
      for (int i = 0; i < 16; i++) begin
        out_header[i] = '0;
        out_kind[i] = HDR_PLAIN;
        out_live[i] = 1'b0;
      end
      writes.delete();
    endfunction

    // ------------------------------------------------------------ registers
    // Gives the slice's answer to a configuration write: 1 when rejected. A
    // write to a read-only register is answered OKAY and changes nothing.
    function bit write_rejected(logic [11:0] word, logic [31:0] data);
      logic [13:0] offset;
      offset = {word, 2'b00};
      if (offset >= REG_CONTEXT && offset < REG_CONTEXT + 8 * SESSIONS)
        return offset[2] ? !multiplier_ok(data) : 1'b0;
      return read_rejected(word);
    endfunction

    function bit read_rejected(logic [11:0] word);
      logic [13:0] offset;
      offset = {word, 2'b00};
      if (offset <= REG_SLICE_INFO)
        return 1'b0;
      if (offset >= REG_COUNTERS && offset < REG_COUNTERS + 4 * COUNTERS)
        return 1'b0;
      if (offset >= REG_REFLECTOR && offset < REG_REFLECTOR + 8 * TABLE_ENTRIES)
        return 1'b0;
      if (offset >= REG_STATUS && offset < REG_STATUS + 4 * SESSIONS)
        return 1'b0;
      if (offset >= REG_CONTEXT && offset < REG_CONTEXT + 8 * SESSIONS)
        return 1'b0;
      return 1'b1;
    endfunction

    function logic [31:0] read_value(logic [11:0] word);
      logic [13:0] offset;
      int          s;
      offset = {word, 2'b00};
      if (offset == REG_CTRL)
        return {29'd0, ctrl};
      if (offset == REG_DISC_PREFIX)
        return {13'd0, prefix};
      if (offset == REG_INTERVAL)
        return interval;
      if (offset == REG_SLICE_INFO)
        return {SESSIONS[15:0], 13'd0, id[2:0]};
      if (offset >= REG_COUNTERS && offset < REG_COUNTERS + 4 * COUNTERS)
        return counters[(offset - REG_COUNTERS) / 4];
      if (offset >= REG_REFLECTOR && offset < REG_REFLECTOR + 8 * TABLE_ENTRIES) begin
        s = (offset - REG_REFLECTOR) / 8;
        return offset[2] ? {31'd0, table_valid[s]} : table_disc[s];
      end
      if (offset >= REG_STATUS && offset < REG_STATUS + 4 * SESSIONS)
        return {29'd0, status[(offset - REG_STATUS) / 4]};
      if (offset >= REG_CONTEXT && offset < REG_CONTEXT + 8 * SESSIONS) begin
        s = (offset - REG_CONTEXT) / 8;
        if (status[s] == STATUS_OFF)
          return '0;
        return offset[2] ? contexts[s][31:0] : contexts[s][63:32];
      end
      return '0;
    endfunction

    // A configuration never takes its bank in the bank's reserved cycle, so
    // one that falls there waits for the next cycle.
    function longint bank_cycle(longint at, int bank);
      return (at >= 0 && at % 8 == 2 * bank) ? at + 1 : at;
    endfunction

    // A session configuration writes its configured operation in cycle
    // write_cycle of this slice, or in the next when that is its bank's
    // reserved cycle, and takes its bank from the matcher then. Every other
    // write acts REGISTER_ADVANCE cycles earlier (interface, section 3.4).
    function void schedule_write(longint write_cycle, logic [11:0] word, logic [31:0] data);
      write_op_t op;
      int        at;
      if (write_rejected(word, data))
        return;
      if ({word, 2'b00} >= REG_CONTEXT && word[0])
        write_cycle = bank_cycle(write_cycle, (({word, 2'b00} - REG_CONTEXT) / 8) % BANKS);
      else
        write_cycle -= REGISTER_ADVANCE;
      if ({word, 2'b00} != REG_CTRL && {word, 2'b00} != REG_DISC_PREFIX &&
          {word, 2'b00} != REG_INTERVAL && {word, 2'b00} < REG_REFLECTOR)
        return;
      if ({word, 2'b00} >= REG_STATUS && {word, 2'b00} < REG_CONTEXT)
        return;
      op.cycle = write_cycle;
      op.word = word;
      op.data = data;
      at = writes.size();
      while (at > 0 && writes[at - 1].cycle > write_cycle)
        at--;
      writes.insert(at, op);
      if ({word, 2'b00} >= REG_CONTEXT && word[0])
        bank_busy[(({word, 2'b00} - REG_CONTEXT) / 8) % BANKS].push_back(write_cycle);
    endfunction

    // A context read also takes its bank for one cycle.
    function void schedule_bank_access(longint access_cycle, int bank);
      bank_busy[bank].push_back(bank_cycle(access_cycle, bank));
    endfunction

    function bit config_between(int s, longint first, longint last);
      for (int i = 0; i < config_cycles[s].size(); i++)
        if (config_cycles[s][i] >= first && config_cycles[s][i] <= last)
          return 1'b1;
      foreach (writes[i])
        if (writes[i].cycle >= first && writes[i].cycle <= last &&
            {writes[i].word, 2'b00} >= REG_CONTEXT && writes[i].word[0] &&
            ({writes[i].word, 2'b00} - REG_CONTEXT) / 8 == s)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit bank_taken(int bank, longint at);
      for (int i = 0; i < bank_busy[bank].size(); i++)
        if (bank_busy[bank][i] == at)
          return 1'b1;
      return 1'b0;
    endfunction

    function void set_due(int s, logic value);
      if (due[s] != value)
        due_count += value ? 1 : -1;
      due[s] = value;
    endfunction

    function void apply_write(write_op_t op);
      logic [13:0] offset;
      int          s;
      offset = {op.word, 2'b00};
      if (offset == REG_CTRL)
        ctrl = op.data[2:0];
      else if (offset == REG_DISC_PREFIX)
        prefix = op.data[18:0];
      else if (offset == REG_INTERVAL) begin
        interval = op.data;
        timer = 0;
        interval_written = 1'b1;
      end
      else if (offset >= REG_REFLECTOR && offset < REG_REFLECTOR + 8 * TABLE_ENTRIES) begin
        s = (offset - REG_REFLECTOR) / 8;
        if (offset[2])
          table_valid[s] = op.data[0];
        else
          table_disc[s] = op.data;
      end
      else if (offset < REG_CONTEXT)
        return;
      else if (offset >= REG_CONTEXT && !offset[2])
        staging_disc = op.data;
      else if (offset >= REG_CONTEXT) begin
        s = (offset - REG_CONTEXT) / 8;
        contexts[s] = {staging_disc, op.data};
        config_cycles[s].push_back(op.cycle);
        if (config_cycles[s].size() > 4)
          void'(config_cycles[s].pop_front());
        add_record(s, op.cycle, 1'b0, 16'd0);
        if (op.data[0]) begin
          status[s] = STATUS_DOWN;
          set_due(s, 1'b1);
        end else begin
          status[s] = STATUS_OFF;
          set_due(s, 1'b0);
        end
      end
    endfunction

    function void add_record(int s, longint at, logic valid, logic [15:0] seq);
      record_event_t e;
      e.cycle = at;
      e.valid = valid;
      e.seq = seq;
      records[s].push_back(e);
      if (records[s].size() > 6)
        void'(records[s].pop_front());
    endfunction

    // The record a check started in cycle first sees: the newest probe or
    // configuration of the session at or before that cycle.
    function record_event_t record_seen(int s, longint first);
      record_event_t e;
      e.cycle = -1;
      e.valid = 1'b0;
      e.seq = 16'd0;
      for (int i = 0; i < records[s].size(); i++)
        if (records[s][i].cycle <= first)
          e = records[s][i];
      return e;
    endfunction

    // ------------------------------------------------------ classification
    function header_kind_e classify(header_t h);
      logic hit;
      hit = 1'b0;
      for (int i = 0; i < TABLE_ENTRIES; i++)
        if (table_valid[i] && table_disc[i] == h.your_disc)
          hit = 1'b1;
      if (h.valid && h.meta[0] && h.dst_port == SBFD_PORT && ctrl[0] && hit)
        return HDR_REQUEST;
      if (h.valid && h.meta[0] && h.src_port == SBFD_PORT && ctrl[1] &&
          h.your_disc[31:13] == prefix && h.your_disc[12:10] == id[2:0] &&
          h.your_disc[9:0] < SESSIONS)
        return HDR_REPLY;
      return HDR_PLAIN;
    endfunction

    // The stamp of a reflected header is left for the bench to check.
    function header_t reflect(header_t h);
      header_t r;
      r = h;
      r.src_addr  = h.dst_addr;
      r.dst_addr  = h.src_addr;
      r.src_port  = h.dst_port;
      r.dst_port  = h.src_port;
      r.my_disc   = h.your_disc;
      r.your_disc = h.my_disc;
      r.state     = 2'd3;
      return r;
    endfunction

    // ------------------------------------------------------------- one cycle
    // Runs cycle n of the slice with header h applied in it. live says the
    // header will be taken in by a slice out of reset.
    function void step(header_t h, bit live);
      longint       n;
      bit           no_due;
      bit           swept;
      bit           decided;
      bit           unprobed;
      bit           in_flight;
      int           s;
      int           pick;
      check_t       check;
      check_t       done_check;
      bit           check_done;
      visit_t       visit;
      visit_t       done_visit;
      bit           visit_done;
      header_kind_e kind;
      header_t      h1;
      longint       m1;

      n = cycle;
      no_due = (due_count == 0);
      swept = (swept_visits == SESSIONS);

      // visit decision for the session visited in n + 1
      decided = 1'b0;
      unprobed = 1'b0;
      if (exact_sweep && ((n + 1) % PASS_CYCLES) % 2 == 0) begin
        decided = 1'b1;
        s = ((n + 1) % PASS_CYCLES) / 2;
        if (status[s] == STATUS_OFF)
          set_due(s, 1'b0);
        else if (due[s] && ctrl[2]) begin
          visit.session = s;
          visit.visit_cycle = n + 1;
          probes_in_flight.push_back(visit);
        end else if (due[s])
          unprobed = 1'b1;
      end

      // A reply is judged against the queue as it stood at the start of n.
      for (int b = 0; b < BANKS; b++)
        queue_start[b] = queues[b].size();

      // matcher start, oldest head first, lower bank on a tie
      pick = -1;
      for (int b = 0; b < BANKS; b++) begin
        if (queues[b].size() == 0 || queues[b][0].enter_cycle > n - 1)
          continue;
        if ((n + 1) % 8 == 2 * b || bank_taken(b, n + 1))
          continue;
        if (pick < 0 || queues[b][0].enter_cycle < queues[pick][0].enter_cycle)
          pick = b;
      end
      if (pick >= 0) begin
        check.entry = queues[pick].pop_front();
        check.start_cycle = n;
        checks_in_flight.push_back(check);
      end

      // status operations written in n: reply accepted, aged, configured
      check_done = 1'b0;
      if (checks_in_flight.size() > 0 && checks_in_flight[0].start_cycle + 3 == n) begin
        done_check = checks_in_flight.pop_front();
        check_done = 1'b1;
      end
      if (check_done)
        finish_check(done_check, n);

      visit_done = 1'b0;
      if (probes_in_flight.size() > 0 && probes_in_flight[0].visit_cycle + 1 == n) begin
        done_visit = probes_in_flight.pop_front();
        visit_done = 1'b1;
      end
      if (visit_done)
        finish_probe(done_visit, n);

      // stage 1: classify the header applied in n - 1, queue its reply
      if (stage1_live) begin
        h1 = stage1_header;
        m1 = stage1_cycle;
        kind = classify(h1);
        out_kind[m1 % 16] = kind;
        out_live[m1 % 16] = 1'b1;
        out_header[m1 % 16] = (kind == HDR_REQUEST) ? reflect(h1) : h1;
        if (h1.valid)
          counters[CNT_HEADERS]++;
        if (kind == HDR_REQUEST)
          counters[CNT_REFLECTED]++;
        if (kind == HDR_REPLY) begin
          counters[CNT_REPLIES]++;
          enqueue_reply(h1, m1, n);
        end
      end

      // writes of n, which the classifier sees from n + 1
      while (writes.size() > 0 && writes[0].cycle <= n)
        apply_write(writes.pop_front());

      // rounds
      if (unprobed)
        swept_visits = 0;
      else if (decided && swept_visits < SESSIONS)
        swept_visits++;
      // A probe decided in n - 1 or n - 2 holds back a start by the sweep.
      in_flight = visit_done || (probes_in_flight.size() > 0 && probes_in_flight[0].visit_cycle <= n);
      if (pending && (no_due || (swept && !in_flight))) begin
        for (int i = 0; i < SESSIONS; i++)
          if (status[i] != STATUS_OFF)
            set_due(i, 1'b1);
        pending = 1'b0;
        swept_visits = 0;
      end
      // A write of INTERVAL wins over the timer reaching it in the same cycle.
      if (interval_written)
        interval_written = 1'b0;
      else if (interval != 0) begin
        if (timer + 1 >= interval) begin
          timer = 0;
          pending = 1'b1;
        end else
          timer++;
      end

      // retire old bank reservations
      for (int b = 0; b < BANKS; b++)
        while (bank_busy[b].size() > 0 && bank_busy[b][0] < n - 16)
          void'(bank_busy[b].pop_front());

      stage1_header = h;
      stage1_live = live;
      stage1_cycle = n;
      cycle = n + 1;
    endfunction

    function void enqueue_reply(header_t h, longint m, longint n);
      check_entry_t e;
      int           b;
      e.session = h.your_disc[9:0];
      e.my_disc = h.my_disc;
      e.seq = h.seq;
      e.rx_cycle = m;
      e.enter_cycle = n;
      b = e.session % BANKS;
      if (queue_start[b] >= QUEUE_DEPTH)
        counters[CNT_UNCHECKED]++;
      else
        queues[b].push_back(e);
    endfunction

    function void finish_check(check_t c, longint n);
      int            s;
      record_event_t r;
      bit            ok;
      report_t       rep;
      s = c.entry.session;
      r = record_seen(s, c.start_cycle);
      ok = status[s] != STATUS_OFF &&
           contexts[s][63:32] == c.entry.my_disc &&
           r.valid && r.seq == c.entry.seq &&
           c.entry.seq != 16'd0 &&
           !config_between(s, c.start_cycle, n);
      if (!ok) begin
        counters[CNT_REJECTED]++;
        return;
      end
      counters[CNT_ACCEPTED]++;
      rep.kind = (status[s] == STATUS_DOWN) ? KIND_UP : KIND_RTT;
      rep.slice = id[2:0];
      rep.session = s;
      rep.seq = c.entry.seq;
      rep.rx_cycle = c.entry.rx_cycle;
      rep.tx_cycle = r.cycle;
      rep.op_cycle = n;
      reports_out.push_back(rep);
      status[s] = STATUS_UP0;
    endfunction

    function void finish_probe(visit_t v, longint n);
      int      s;
      probe_t  p;
      report_t rep;
      logic [7:0] mult;
      s = v.session;
      if (config_between(s, v.visit_cycle - 1, v.visit_cycle + 1))
        return;
      mult = contexts[s][15:8];
      p.fields.slice   = id[2:0];
      p.fields.session = s;
      p.fields.flags   = {2'b00, status[s] == STATUS_DOWN};
      p.fields.disc    = contexts[s][63:32];
      p.fields.segment = contexts[s][31:16];
      p.fields.seq     = seq_next;
      p.fields.stamp   = '0;
      p.visit_cycle    = v.visit_cycle;
      probes_out.push_back(p);
      add_record(s, v.visit_cycle, 1'b1, seq_next);
      seq_next = (seq_next == 16'hFFFF) ? 16'd1 : seq_next + 16'd1;
      counters[CNT_PROBES]++;
      set_due(s, 1'b0);
      if (status_up(status[s])) begin
        if (status[s] - STATUS_UP0 == mult) begin
          status[s] = STATUS_DOWN;
          rep.kind = KIND_DOWN;
          rep.slice = id[2:0];
          rep.session = s;
          rep.seq = '0;
          rep.rx_cycle = -1;
          rep.tx_cycle = -1;
          rep.op_cycle = n;
          reports_out.push_back(rep);
        end else
          status[s] = status[s] + 3'd1;
      end
    endfunction

    // ---------------------------------------------------- observed probes
    // Under an oversubscribed port the deferrals are not predicted: a probe
    // seen at the port is aged here instead, which keeps status and records.
    function void observe_probe(descriptor_t d, longint seen_cycle, output string fault);
      int      s;
      report_t rep;
      fault = "";
      s = d.session;
      if (status[s] == STATUS_OFF)
        fault = $sformatf("probe of session %0d that is not configured", s);
      else if (d.seq != seq_next)
        fault = $sformatf("sequence %0d where %0d was next", d.seq, seq_next);
      else if (d.disc != contexts[s][63:32] || d.segment != contexts[s][31:16])
        fault = "context fields";
      else if (d.flags != {2'b00, status[s] == STATUS_DOWN})
        fault = $sformatf("flags %0d with status %0d", d.flags, status[s]);
      seq_next = (d.seq == 16'hFFFF) ? 16'd1 : d.seq + 16'd1;
      add_record(s, seen_cycle, 1'b1, d.seq);
      counters[CNT_PROBES]++;
      if (status_up(status[s])) begin
        if (status[s] - STATUS_UP0 == contexts[s][15:8]) begin
          status[s] = STATUS_DOWN;
          rep.kind = KIND_DOWN;
          rep.slice = id[2:0];
          rep.session = s;
          rep.seq = '0;
          rep.rx_cycle = -1;
          rep.tx_cycle = -1;
          rep.op_cycle = seen_cycle;
          reports_out.push_back(rep);
        end else
          status[s] = status[s] + 3'd1;
      end
    endfunction

    // ------------------------------------------------------------- outputs
    function bit output_known(longint m);
      return m >= 0 && m < cycle - 1 && out_live[m % 16];
    endfunction

    function header_t output_header(longint m);
      return out_header[m % 16];
    endfunction

    function header_kind_e output_kind(longint m);
      return out_kind[m % 16];
    endfunction

    // Says whether a configuration of session s written anywhere from first
    // to last could change what the sweep does: a visit of s in that span,
    // or a round that could start in it while other sessions are configured.
    function bit config_sensitive(int s, longint first, longint last);
      longint a;
      longint clear_at;
      int     others;
      if (!ctrl[2])
        return 1'b0;
      a = first - (first % PASS_CYCLES) - PASS_CYCLES + 2 * s;
      while (a - 1 <= last + 1) begin
        if (a + 1 >= first - 1)
          return 1'b1;
        a += PASS_CYCLES;
      end
      others = 0;
      for (int i = 0; i < SESSIONS; i++)
        if (i != s && status[i] != STATUS_OFF)
          others++;
      if (others == 0)
        return 1'b0;
      if (due_count == 0)
        return pending || (interval != 0 && interval - timer <= last - cycle + 4);
      clear_at = cycle;
      for (int i = 0; i < SESSIONS; i++)
        if (due[i]) begin
          a = cycle - (cycle % PASS_CYCLES) + 2 * i;
          if (a - 1 < cycle)
            a += PASS_CYCLES;
          if (a + 2 > clear_at)
            clear_at = a + 2;
        end
      return clear_at >= first - 2 && clear_at <= last + 2;
    endfunction

  endclass

  // ==========================================================================
  // Slice report FIFO and link
  // ==========================================================================
  // Reports are written into an 8-entry FIFO and leave over a two-beat link.
  // The delay from a write to the first beat is not fixed, so the bench runs
  // one of these for each candidate delay. The link is taken to be free. The
  // band's merge holds links back only where the slices' reports together
  // reach one a cycle, and a held link can only add to the loss.
  class sbfd_report_path;

    int     start_delay;
    longint arrivals[$];
    longint busy_until;
    int     lost;
    int     sent;
    int     carried;

    function new(int delay);
      start_delay = delay;
      busy_until = -1;
      lost = 0;
      sent = 0;
      carried = 0;
    endfunction

    // Advance to cycle n. Reports whose operation was written in n enter the
    // FIFO at the end of n + 1.
    function void step(longint n, int written);
      if (arrivals.size() > 0 && n >= busy_until && n >= arrivals[0] + start_delay) begin
        void'(arrivals.pop_front());
        busy_until = n + 2;
        sent++;
      end
      for (int i = 0; i < carried; i++) begin
        if (arrivals.size() >= SLICE_REPORTS)
          lost++;
        else
          arrivals.push_back(n);
      end
      carried = written;
    endfunction

  endclass

endpackage
