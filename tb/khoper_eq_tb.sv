// Self-checking top-level testbench of khoper_eq

// Inputs that the bench drives
interface khoper_eq_inputs;
  timeunit 1ns;
  timeprecision 1ps;

  logic rst_core_n = 1'b1;
  logic rst_fab_n = 1'b1;
  logic smp_valid = 1'b0;
  logic smp_start = 1'b0;
  logic [1:0] smp_ts = 2'd0;
  logic [1:0] smp_bnum = 2'd0;
  logic [11:0] smp_i = 12'd0;
  logic [11:0] smp_q = 12'd0;
  logic sb_rd_req = 1'b0;
  logic [1:0] sb_rd_ts = 2'd0;
  logic [7:0] sb_rd_addr = 8'd0;
  logic [3:0] sb_release = 4'd0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
endinterface

module khoper_eq_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Sizes
  localparam int BURST_SAMPLES = 156;
  localparam int BURST_WORDS = 58;
  localparam int BLOCK_WORDS = 232;
  localparam int RECORD_WORDS = 62;
  localparam int SENT_WORDS = 59;
  localparam int GMSK_SOFT_BITS = 116;
  localparam int PSK_SOFT_BITS = 348;
  localparam int MAX_BURSTS = 64;
  localparam int MAX_RECORDS = 64;
  localparam int MAX_USF = 16;
  localparam int MAX_REG_WRITES = 512;
  localparam int BURST_MEM_WORDS = 12288;
  localparam int EXPECT_MEM_WORDS = 4096;
  localparam int USF_MEM_WORDS = 64;
  localparam int BURST_CYCLE_LIMIT = 5000;
  localparam int WORKLOAD_CADENCE = 33;
  localparam int ACCESS_MIN_CYCLES = 8;
  localparam int ACCESS_MAX_CYCLES = 10;

  // Registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_INT_STATUS = 8'h03;
  localparam logic [7:0] REG_INT_MASK = 8'h04;
  localparam logic [7:0] REG_LAST_BURST = 8'h05;
  localparam logic [7:0] REG_RESID_GMSK = 8'h06;
  localparam logic [7:0] REG_RESID_8PSK = 8'h07;
  localparam logic [7:0] REG_TSC0 = 8'h08;
  localparam logic [7:0] REG_USF_LEN = 8'h0C;
  localparam logic [7:0] REG_USF_RESULT0 = 8'h10;
  localparam logic [7:0] REG_TAPRF0 = 8'h20;
  localparam logic [31:0] ID_VALUE = 32'h4B45_5130;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0540;
  localparam logic [31:0] USF_LEN_RESET = 32'h0000_240C;

  // Register kinds
  localparam int KIND_UNMAPPED = 0;
  localparam int KIND_RW = 1;
  localparam int KIND_RO = 2;
  localparam int KIND_RW1C = 3;

  // Interrupt bits
  localparam int INT_BURST_DONE = 0;
  localparam int INT_USF_VALID = 1;
  localparam int INT_OVERRUN = 2;
  localparam int INT_DROP = 3;
  localparam int INT_DISCARD = 4;

  // Sample port modes
  localparam int SEND_NORMAL = 0;
  localparam int SEND_IGNORED = 1;
  localparam int SEND_DROPPED = 2;

  // Readback jobs
  localparam int JOB_DONE = 0;
  localparam int JOB_USF = 1;

  // Ports
  khoper_eq_inputs pins ();
  logic rst_core_n = 1'b1;
  logic rst_fab_n = 1'b1;
  logic smp_valid = 1'b0;
  logic smp_start = 1'b0;
  logic [1:0] smp_ts = 2'd0;
  logic [1:0] smp_bnum = 2'd0;
  logic [11:0] smp_i = 12'd0;
  logic [11:0] smp_q = 12'd0;
  logic sb_rd_req = 1'b0;
  logic [1:0] sb_rd_ts = 2'd0;
  logic [7:0] sb_rd_addr = 8'd0;
  logic [3:0] sb_release = 4'd0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic st_busy;
  logic st_mod_8psk;
  logic st_burst_done;
  logic st_overrun;
  logic st_usf_valid;
  logic irq;
  logic sb_rd_valid;
  logic [31:0] sb_rd_data;
  logic [3:0] sb_ready;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  // Design inputs
  // Class methods write the interface and then trigger pins_written, and this process copies
  // the values to the design. Verilator does not always re-evaluate the logic behind an
  // interface signal written from a class, and with -O0 or a flattened netlist the design
  // then misses inputs.
  event pins_written;

  always begin
    rst_core_n = pins.rst_core_n;
    rst_fab_n = pins.rst_fab_n;
    smp_valid = pins.smp_valid;
    smp_start = pins.smp_start;
    smp_ts = pins.smp_ts;
    smp_bnum = pins.smp_bnum;
    smp_i = pins.smp_i;
    smp_q = pins.smp_q;
    sb_rd_req = pins.sb_rd_req;
    sb_rd_ts = pins.sb_rd_ts;
    sb_rd_addr = pins.sb_rd_addr;
    sb_release = pins.sb_release;
    reg_req = pins.reg_req;
    reg_we = pins.reg_we;
    reg_addr = pins.reg_addr;
    reg_wdata = pins.reg_wdata;
    @(pins_written);
  end

  khoper_eq dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_fab(clk_fab),
    .rst_fab_n(rst_fab_n),
    .smp_valid(smp_valid),
    .smp_start(smp_start),
    .smp_ts(smp_ts),
    .smp_bnum(smp_bnum),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .st_busy(st_busy),
    .st_mod_8psk(st_mod_8psk),
    .st_burst_done(st_burst_done),
    .st_overrun(st_overrun),
    .st_usf_valid(st_usf_valid),
    .irq(irq),
    .sb_rd_req(sb_rd_req),
    .sb_rd_ts(sb_rd_ts),
    .sb_rd_addr(sb_rd_addr),
    .sb_rd_valid(sb_rd_valid),
    .sb_rd_data(sb_rd_data),
    .sb_ready(sb_ready),
    .sb_release(sb_release),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  real core_period = 7.211;
  real fab_period = 9.615;
  real min_reset_ns = 19.3;

  // Cycle numbers: at a rising edge these name the cycle that just ended
  longint core_cycle = 0;
  longint fab_cycle = 0;

  // Reporting
  int error_count = 0;
  int error_limit = 40;
  bit verbose = 1'b0;
  string test_name = "gmsk";
  bit run_finished = 1'b0;

  real watchdog_ns = 5.0e6;

  // Vectors
  logic [31:0] burst_mem [BURST_MEM_WORDS];
  logic [39:0] regs_mem [MAX_REG_WRITES];
  logic [31:0] expect_mem [EXPECT_MEM_WORDS];
  logic [31:0] usf_mem [USF_MEM_WORDS];
  logic [31:0] sent_mem [EXPECT_MEM_WORDS];

  string case_name = "";
  int num_bursts = 0;
  int num_records = 0;
  int num_usf = 0;
  int num_reg_writes = 0;
  int burst_base [MAX_BURSTS];
  int burst_ts [MAX_BURSTS];
  int burst_bnum [MAX_BURSTS];
  int burst_record [MAX_BURSTS];
  int usf_ts [MAX_USF];
  logic [31:0] usf_value [MAX_USF];
  int usf_block [MAX_USF][4];
  logic [7:0] reg_write_addr [MAX_REG_WRITES];
  logic [31:0] reg_write_data [MAX_REG_WRITES];
  logic [25:0] tsc_value [4];
  logic [31:0] ctrl_value = 32'd0;
  logic [31:0] usf_len_value = 32'd0;

  // Soft-bit signs against the sent bits, per burst record and word, in the noiseless cases
  bit sign_check = 1'b0;
  bit sign_seen [MAX_RECORDS][BURST_WORDS];
  int sign_wrong [MAX_RECORDS][BURST_WORDS][2];

  // Block bookkeeping of the interface specification, per timeslot
  bit model_collect [4];
  int model_expect [4];
  int model_block [4][4];

  // Expectations
  typedef struct packed {
    int idx;
    longint last_cycle;
    bit readback;
  } done_item_t;

  typedef struct packed {
    int usf;
    int ts;
    longint done_number;
  } usf_item_t;

  typedef struct packed {
    int kind;
    int ts;
    int bnum;
    int rec;
    int usf;
    int epoch;
  } job_t;

  done_item_t done_queue [$];
  usf_item_t usf_queue [$];
  job_t job_queue [$];
  bit job_active = 1'b0;
  int epoch = 0;

  bit checks_on = 1'b0;
  bit readback_on = 1'b1;
  bit usf_readback = 1'b1;
  int int_mode = 0;
  logic [4:0] int_never = 5'd0;
  logic [4:0] int_mask_shadow = 5'd0;

  longint pushed_bursts = 0;
  longint done_count = 0;
  longint usf_count = 0;
  longint max_latency = 0;
  longint min_latency = 0;
  int overrun_pulses = 0;
  int overrun_total = 0;
  int overrun_expected_total = 0;
  int current_block [4][4];
  longint burst_start_cycle [MAX_BURSTS];
  longint burst_done_cycle [MAX_BURSTS];

  // Fabric-side view of the buffers
  bit handover_pending [4];
  int handover_block [4][4];
  bit held [4];
  int held_block [4][4];
  bit takeback_window [4];
  bit taken_unreleased [4];
  real ready_fall_time [4];
  int release_accepted_count [4];
  int handovers_seen = 0;

  // Resets
  int core_reset_count = 0;
  int fab_reset_count = 0;
  bit regs_lost = 1'b0;
  longint irq_deadline = -1;
  logic [3:0] release_pending = 4'd0;
  int release_wait [4] = '{-1, -1, -1, -1};
  real core_reset_fall = -1.0e9;
  real core_reset_rise = -1.0e9;
  real fab_reset_fall = -1.0e9;
  real fab_reset_rise = -1.0e9;

  // Core-side monitor
  longint last_event_cycle = -100;
  longint irq_free_after = 0;
  bit irq_rise_checked = 1'b0;
  bit hammer_on = 1'b0;
  int irq_high_run = 0;
  logic irq_last = 1'b0;
  logic [2:0] busy_history = 3'd0;
  int irq_short_pulses = 0;
  longint irq_rise_cycle = 0;
  longint irq_fall_cycle = 0;
  longint last_done_cycle = 0;
  longint last_usf_cycle = 0;
  longint busy_rise_cycle = 0;

  // Register master and handshake monitor
  bit reg_lock = 1'b0;
  real last_ack_time = -1.0e9;
  real last_req_time = -1.0e9;
  longint last_req_core_cycle = 0;
  bit access_acked = 1'b0;
  real access_ack_time = -1.0e9;
  int last_access_cycles = 0;
  int reg_timeout = 600;

  // Four-phase rules seen from the port
  logic req_seen = 1'b0;
  logic ack_seen = 1'b0;
  logic [31:0] rdata_seen = 32'd0;
  bit core_low_seen = 1'b0;

  // Decoder model and soft-bit port monitor
  bit auto_release [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  int release_delay = 4;
  int quick_release [4] = '{-1, -1, -1, -1};
  int read_order = 0;
  int probe_rate = 6;
  int hammer_ts = -1;
  int hammer_addr = 0;
  bit force_read = 1'b0;
  logic [1:0] force_read_ts = 2'd0;
  logic [7:0] force_read_addr = 8'd0;
  bit release_reads = 1'b0;
  int release_reads_seen [4] = '{0, 0, 0, 0};
  int release_reads_clean [4] = '{0, 0, 0, 0};
  int release_check_ts = -1;
  int release_check_edges = 0;
  bit request_last = 1'b0;
  int reading_ts = -1;
  int reading_count = 0;
  int reading_length = 0;
  int reading_tail = 0;
  int reading_order [300];
  int read_queue [$];
  int blocks_read = 0;
  int blocks_abandoned = 0;
  bit block_read_done [4];
  longint words_checked = 0;
  longint zero_reads_checked = 0;

  // Read history by cycle
  bit history_req [8];
  logic [1:0] history_ts [8];
  logic [7:0] history_addr [8];
  logic [31:0] history_data [8];
  bit history_ready [8];
  real history_time [8];
  logic [3:0] ready_last = 4'd0;
  logic [3:0] release_last = 4'd0;
  real fab_window_last = -1.0e9;

  // Sample driver
  int cadence = 21;
  bit random_gaps = 1'b0;
  bit hold_last = 1'b1;
  bit status_pacing = 1'b0;
  bit serial_pacing = 1'b0;
  longint last_sample_cycle = 0;
  real last_sample_time = 0.0;
  int discard_expected = 0;
  int drop_expected = 0;

  // Every task and function lives in this class, so that Verilator builds each once as its own
  // coroutine instead of inlining it at every call. Class code writes the design's inputs only
  // through the virtual interface and triggers pins_written after each group of writes.
  class testbench;

    virtual khoper_eq_inputs pins;

    function new(virtual khoper_eq_inputs pins_handle);
      pins = pins_handle;
    endfunction

    // Reporting

    function automatic void fail(string text);
      error_count++;
      $display("ERROR at %0.3f ns: %s", $realtime, text);
      if (error_count >= error_limit && !run_finished) begin
        run_finished = 1'b1;
        $display("%0d errors, stopping", error_count);
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    function automatic void note(string text);
      $display("[%0.1f ns] %s", $realtime, text);
    endfunction

    // For a fault after which the run cannot go on
    function automatic void abort_run(string text);
      fail(text);
      if (!run_finished) begin
        run_finished = 1'b1;
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    // Vectors

    function automatic void model_clear();
      for (int ts = 0; ts < 4; ts++) begin
        model_collect[ts] = 1'b0;
        model_expect[ts] = 0;
        for (int b = 0; b < 4; b++)
          model_block[ts][b] = -1;
      end
    endfunction

    function automatic void model_take(input int idx, output bit equalize, output bit discard,
                                       output bit complete);
      int ts;
      int bnum;
      ts = burst_ts[idx];
      bnum = burst_bnum[idx];
      equalize = 1'b0;
      discard = 1'b0;
      complete = 1'b0;
      if (bnum == 0) begin
        discard = model_collect[ts];
        model_collect[ts] = 1'b1;
        model_expect[ts] = 1;
        for (int b = 0; b < 4; b++)
          model_block[ts][b] = -1;
        model_block[ts][0] = idx;
        equalize = 1'b1;
      end else if (model_collect[ts] && bnum == model_expect[ts]) begin
        equalize = 1'b1;
        model_block[ts][bnum] = idx;
        if (bnum == 3) begin
          complete = 1'b1;
          model_collect[ts] = 1'b0;
        end else begin
          model_expect[ts] = bnum + 1;
        end
      end else begin
        discard = model_collect[ts];
        model_collect[ts] = 1'b0;
      end
    endfunction

    function automatic int find_usf_record(int ts);
      for (int u = 0; u < num_usf; u++) begin
        if (usf_ts[u] == ts && usf_block[u][0] == model_block[ts][0] && usf_block[u][1] == model_block[ts][1]
            && usf_block[u][2] == model_block[ts][2] && usf_block[u][3] == model_block[ts][3])
          return u;
      end
      return -1;
    endfunction

    task automatic load_case(string name);
      string dir;
      int p;
      int rec;
      int usf;
      int next_record;
      int next_usf;
      bit equalize;
      bit discard;
      bit complete;
      int errors_before;
      logic [31:0] word;

      errors_before = error_count;
      case_name = name;
      dir = {"tests/cases/", name, "/"};
      for (int i = 0; i < BURST_MEM_WORDS; i++)
        burst_mem[i] = 32'hFFFF_FFFF;
      for (int i = 0; i < MAX_REG_WRITES; i++)
        regs_mem[i] = 40'h00_0000_0000;
      for (int i = 0; i < EXPECT_MEM_WORDS; i++)
        expect_mem[i] = 32'hFFFF_FFFF;
      for (int i = 0; i < USF_MEM_WORDS; i++)
        usf_mem[i] = 32'hFFFF_FFFF;
      $readmemh({dir, "regs.hex"}, regs_mem);
      $readmemh({dir, "bursts.hex"}, burst_mem);
      $readmemh({dir, "expect.hex"}, expect_mem);
      $readmemh({dir, "usf.hex"}, usf_mem);

      // Register writes
      num_reg_writes = 0;
      while (regs_mem[num_reg_writes] != 40'hFF_FFFF_FFFF) begin
        if (num_reg_writes == MAX_REG_WRITES - 1) begin
          fail({dir, "regs.hex has no end word"});
          finish_run();
        end
        reg_write_addr[num_reg_writes] = regs_mem[num_reg_writes][39:32];
        reg_write_data[num_reg_writes] = regs_mem[num_reg_writes][31:0];
        num_reg_writes++;
      end
      if (num_reg_writes == 0)
        fail({dir, "regs.hex holds no register writes"});
      for (int ts = 0; ts < 4; ts++)
        tsc_value[ts] = 26'd0;
      ctrl_value = CTRL_RESET;
      usf_len_value = USF_LEN_RESET;
      for (int i = 0; i < num_reg_writes; i++) begin
        if (reg_write_addr[i] >= REG_TSC0 && reg_write_addr[i] < REG_TSC0 + 4)
          tsc_value[reg_write_addr[i] - REG_TSC0] = reg_write_data[i][25:0];
        if (reg_write_addr[i] == REG_CTRL)
          ctrl_value = reg_write_data[i];
        if (reg_write_addr[i] == REG_USF_LEN)
          usf_len_value = reg_write_data[i];
      end
      if (ctrl_value[0] !== 1'b1)
        fail({dir, "regs.hex does not set CTRL.ENABLE"});

      // Bursts
      num_bursts = 0;
      p = 0;
      forever begin
        word = burst_mem[p];
        if (word == 32'd0)
          break;
        if (word[31] !== 1'b1 || word[30:4] !== 27'd0 || p + BURST_SAMPLES >= BURST_MEM_WORDS
            || num_bursts == MAX_BURSTS) begin
          fail($sformatf("%sbursts.hex: bad header word %08h at line %0d", dir, word, p + 1));
          finish_run();
        end
        burst_base[num_bursts] = p + 1;
        burst_ts[num_bursts] = int'(word[1:0]);
        burst_bnum[num_bursts] = int'(word[3:2]);
        burst_record[num_bursts] = -1;
        num_bursts++;
        p += BURST_SAMPLES + 1;
      end

      // Expected bursts
      num_records = 0;
      forever begin
        word = expect_mem[num_records * RECORD_WORDS];
        if (word == 32'd0)
          break;
        if (word[31] !== 1'b1 || word[30:9] !== 22'd0 || num_records == MAX_RECORDS
            || (num_records + 1) * RECORD_WORDS >= EXPECT_MEM_WORDS) begin
          fail($sformatf("%sexpect.hex: bad record word %08h in record %0d", dir, word, num_records));
          finish_run();
        end
        num_records++;
      end

      // Expected USF results
      num_usf = 0;
      forever begin
        word = usf_mem[num_usf * 2];
        if (word == 32'd0)
          break;
        if (word[31] !== 1'b1 || word[30:2] !== 29'd0 || num_usf == MAX_USF) begin
          fail($sformatf("%susf.hex: bad record word %08h in record %0d", dir, word, num_usf));
          finish_run();
        end
        usf_ts[num_usf] = int'(word[1:0]);
        usf_value[num_usf] = usf_mem[num_usf * 2 + 1];
        num_usf++;
      end

      // Sent bits of the noiseless cases, one record per expect.hex record
      sign_check = (name == "mapping" || name == "late_paths");
      if (sign_check) begin
        for (int i = 0; i < EXPECT_MEM_WORDS; i++)
          sent_mem[i] = 32'hFFFF_FFFF;
        $readmemh({dir, "sent.hex"}, sent_mem);
        for (rec = 0; rec < num_records; rec++) begin
          if (sent_mem[rec * SENT_WORDS] !== expect_mem[rec * RECORD_WORDS])
            fail($sformatf("%ssent.hex: record %0d starts with %08h, expect.hex with %08h", dir, rec,
                           sent_mem[rec * SENT_WORDS], expect_mem[rec * RECORD_WORDS]));
          for (int w = 1; w < SENT_WORDS; w++)
            if ((sent_mem[rec * SENT_WORDS + w] & ~32'h0210_8421) !== 32'd0)
              fail($sformatf("%ssent.hex: record %0d word %0d is %08h", dir, rec, w - 1, sent_mem[rec * SENT_WORDS + w]));
          for (int w = 0; w < BURST_WORDS; w++) begin
            sign_seen[rec][w] = 1'b0;
            sign_wrong[rec][w][0] = 0;
            sign_wrong[rec][w][1] = 0;
          end
        end
        if (sent_mem[num_records * SENT_WORDS] !== 32'd0)
          fail($sformatf("%ssent.hex does not end after %0d records", dir, num_records));
      end

      // The block rules applied to the file order must give exactly the model's records
      model_clear();
      next_record = 0;
      next_usf = 0;
      for (int i = 0; i < num_bursts; i++) begin
        model_take(i, equalize, discard, complete);
        if (equalize) begin
          rec = next_record;
          next_record++;
          if (rec >= num_records) begin
            fail($sformatf("%s: burst %0d should be equalized but expect.hex has no record for it", name, i));
            continue;
          end
          word = expect_mem[rec * RECORD_WORDS];
          if (int'(word[1:0]) != burst_ts[i] || int'(word[3:2]) != burst_bnum[i])
            fail($sformatf("%s: record %0d (LAST_BURST %03h) does not belong to burst %0d", name, rec,
                           word[8:0], i));
          burst_record[i] = rec;
        end
        if (complete) begin
          usf = next_usf;
          next_usf++;
          if (usf >= num_usf || usf_ts[usf] != burst_ts[i]) begin
            fail($sformatf("%s: the block ending with burst %0d has no matching USF record", name, i));
            continue;
          end
          for (int b = 0; b < 4; b++)
            usf_block[usf][b] = model_block[burst_ts[i]][b];
        end
      end
      if (next_record != num_records || next_usf != num_usf)
        fail($sformatf("%s: block rules give %0d bursts and %0d blocks, vectors hold %0d and %0d", name,
                       next_record, next_usf, num_records, num_usf));
      if (error_count != errors_before) begin
        fail("vectors do not agree with the block rules");
        finish_run();
      end
      model_clear();
      note($sformatf("case %s: %0d bursts, %0d equalized, %0d USF results, %0d register writes", name,
                     num_bursts, num_records, num_usf, num_reg_writes));
    endtask

    function automatic logic [31:0] record_word(int rec, int k);
      return expect_mem[rec * RECORD_WORDS + k];
    endfunction

    function automatic logic [31:0] burst_word(int idx, int n);
      return burst_mem[burst_base[idx] + n];
    endfunction

    // Channel estimate and tap file, for TAPRF reads

    function automatic longint sat_signed(longint x, int width);
      longint high;
      longint low;
      high = (longint'(1) <<< (width - 1)) - 1;
      low = -(longint'(1) <<< (width - 1));
      if (x > high)
        return high;
      if (x < low)
        return low;
      return x;
    endfunction

    function automatic longint round_shift(longint x, int shift);
      return (x + (longint'(1) <<< (shift - 1))) >>> shift;
    endfunction

    function automatic longint cos_pi8(int p);
      longint base [5];
      int q;
      longint value;
      base = '{1024, 946, 724, 392, 0};
      q = p & 7;
      value = (q <= 4) ? base[q] : -base[8 - q];
      return ((p & 15) >= 8) ? -value : value;
    endfunction

    function automatic longint sin_pi8(int p);
      longint base [5];
      int q;
      longint value;
      base = '{0, 392, 724, 946, 1024};
      q = p & 7;
      value = (q <= 4) ? base[q] : base[8 - q];
      return ((p & 15) >= 8) ? -value : value;
    endfunction

    function automatic longint sample_i(int idx, int n);
      logic [31:0] word;
      word = burst_word(idx, n);
      return longint'($signed(word[11:0]));
    endfunction

    function automatic longint sample_q(int idx, int n);
      logic [31:0] word;
      word = burst_word(idx, n);
      return longint'($signed(word[27:16]));
    endfunction

    function automatic void derotate(input int idx, input int n, input bit psk, output longint y_i,
                                     output longint y_q);
      int p;
      longint r_i;
      longint r_q;
      p = psk ? (3 * n) & 15 : (4 * n) & 15;
      r_i = sample_i(idx, n);
      r_q = sample_q(idx, n);
      y_i = sat_signed(round_shift(r_i * cos_pi8(p) + r_q * sin_pi8(p), 10), 12);
      y_q = sat_signed(round_shift(r_q * cos_pi8(p) - r_i * sin_pi8(p), 10), 12);
    endfunction

    // Leading taps of an 8PSK estimate with under a sixteenth of the strongest tap's energy
    function automatic int forward_offset(longint h_i [5], longint h_q [5]);
      longint energy [5];
      longint peak;
      int offset;
      peak = 0;
      for (int k = 0; k < 5; k++) begin
        energy[k] = h_i[k] * h_i[k] + h_q[k] * h_q[k];
        if (energy[k] > peak)
          peak = energy[k];
      end
      offset = 0;
      while (offset < 4 && 16 * energy[offset] < peak)
        offset++;
      return offset;
    endfunction

    // Forward-half tap file of a burst, as left in TAPRF after its last soft bits
    function automatic logic [19:0] forward_tap_entry(int idx, bit psk, int entry);
      longint h_i [5];
      longint h_q [5];
      longint sum_i;
      longint sum_q;
      longint y_i;
      longint y_q;
      longint value_i;
      longint value_q;
      logic [25:0] tsc;
      int k;
      int m;
      tsc = tsc_value[burst_ts[idx]];
      for (int tap = 0; tap < 5; tap++) begin
        sum_i = 0;
        sum_q = 0;
        for (int j = 0; j < 16; j++) begin
          derotate(idx, 66 + tap + j, psk, y_i, y_q);
          if (tsc[5 + j]) begin
            sum_i -= y_i;
            sum_q -= y_q;
          end else begin
            sum_i += y_i;
            sum_q += y_q;
          end
        end
        h_i[tap] = sat_signed(round_shift(sum_i, 4), 12);
        h_q[tap] = sat_signed(round_shift(sum_q, 4), 12);
      end
      if (!psk) begin
        sum_i = 0;
        sum_q = 0;
        for (int tap = 0; tap < 5; tap++) begin
          if (entry[tap]) begin
            sum_i -= h_i[tap];
            sum_q -= h_q[tap];
          end else begin
            sum_i += h_i[tap];
            sum_q += h_q[tap];
          end
        end
        value_i = sat_signed(round_shift(sum_i, 2), 10);
        value_q = sat_signed(round_shift(sum_q, 2), 10);
      end else if (entry < 20 && entry / 4 + forward_offset(h_i, h_q) <= 4) begin
        k = entry / 4 + forward_offset(h_i, h_q);
        m = entry % 4;
        value_i = sat_signed(round_shift(h_i[k] * cos_pi8(2 * m) - h_q[k] * sin_pi8(2 * m), 12), 10);
        value_q = sat_signed(round_shift(h_i[k] * sin_pi8(2 * m) + h_q[k] * cos_pi8(2 * m), 12), 10);
      end else begin
        value_i = 0;
        value_q = 0;
      end
      return {value_q[9:0], value_i[9:0]};
    endfunction

    // Expectations

    function automatic void clear_fabric_view();
      for (int ts = 0; ts < 4; ts++) begin
        handover_pending[ts] = 1'b0;
        held[ts] = 1'b0;
        taken_unreleased[ts] = 1'b0;
      end
    endfunction

    function automatic logic [31:0] expected_word(int ts, int addr);
      int idx;
      idx = held_block[ts][addr / BURST_WORDS];
      if (idx < 0 || burst_record[idx] < 0)
        return 32'hDEAD_BEEF;
      return record_word(burst_record[idx], 4 + addr % BURST_WORDS);
    endfunction

    // Resets

    task automatic assert_resets(bit core, bit fab, real length_ns, bit power_up = 1'b0);
      if (core) begin
        pins.rst_core_n = 1'b0;
        -> pins_written;
        core_reset_fall = $realtime;
        core_reset_count++;
        on_core_reset();
      end
      if (fab) begin
        pins.rst_fab_n = 1'b0;
        -> pins_written;
        fab_reset_fall = $realtime;
        fab_reset_count++;
        on_fab_reset();
      end
      // From a random start a flop is cleared only at the first clock edge inside the reset
      if (power_up) begin
        fork
          begin
            @(posedge clk_core);
            @(posedge clk_fab);
            @(posedge clk_core);
            checks_on = 1'b1;
          end
        join_none
      end else begin
        checks_on = 1'b1;
      end
      #(length_ns);
      if (core) begin
        pins.rst_core_n = 1'b1;
        -> pins_written;
        core_reset_rise = $realtime;
      end
      if (fab) begin
        pins.rst_fab_n = 1'b1;
        -> pins_written;
        fab_reset_rise = $realtime;
      end
    endtask

    function automatic void on_core_reset();
      done_queue.delete();
      usf_queue.delete();
      model_clear();
      clear_fabric_view();
      for (int ts = 0; ts < 4; ts++)
        takeback_window[ts] = 1'b0;
      epoch++;
      regs_lost = 1'b1;
      int_mask_shadow = 5'd0;
      overrun_pulses = 0;
      irq_deadline = -1;
      decoder_drop_blocks();
    endfunction

    function automatic void on_fab_reset();
      pins.reg_req = 1'b0;
      pins.sb_rd_req = 1'b0;
      pins.sb_release = 4'd0;
      -> pins_written;
      release_pending = 4'd0;
      for (int ts = 0; ts < 4; ts++)
        release_wait[ts] = -1;
      clear_fabric_view();
      decoder_drop_blocks();
    endfunction

    function automatic bit core_reset_near_fab();
      return !pins.rst_core_n || ($realtime - core_reset_rise) < 2.0 * fab_period + 0.001;
    endfunction

    function automatic bit fab_reset_near_fab();
      return !pins.rst_fab_n || ($realtime - fab_reset_rise) < 2.0 * fab_period + 0.001;
    endfunction

    // Core-side monitor

    function automatic void on_burst_done(longint cycle);
      done_item_t item;
      int rec;
      int ts;
      int bnum;
      int expected_overrun;
      logic [31:0] head;
      longint latency;
      job_t job;

      if (done_queue.size() == 0) begin
        fail("st_burst_done with no burst expected");
        return;
      end
      item = done_queue.pop_front();
      rec = burst_record[item.idx];
      head = record_word(rec, 0);
      ts = burst_ts[item.idx];
      bnum = burst_bnum[item.idx];
      done_count++;
      last_done_cycle = cycle;
      latency = cycle - item.last_cycle;
      burst_start_cycle[item.idx] = busy_rise_cycle;
      burst_done_cycle[item.idx] = cycle;
      if (latency > max_latency)
        max_latency = latency;
      if (min_latency == 0 || latency < min_latency)
        min_latency = latency;
      if (verbose)
        note($sformatf("burst %0d: last sample in cycle %0d, st_busy rose in %0d, st_burst_done in %0d", item.idx,
                       item.last_cycle, busy_rise_cycle, cycle));
      if (st_mod_8psk !== head[4])
        fail($sformatf("burst %0d (ts %0d bnum %0d): st_mod_8psk %b at st_burst_done, expected %b", item.idx, ts,
                       bnum, st_mod_8psk, head[4]));
      if (busy_history == 3'd0 && st_busy !== 1'b1)
        fail($sformatf("burst %0d: st_busy was low in the cycles before st_burst_done", item.idx));

      expected_overrun = 0;
      if (bnum == 0) begin
        if (held[ts])
          fail($sformatf("burst 0 of ts %0d was written while sb_ready[%0d] was still high", ts, ts));
        expected_overrun = taken_unreleased[ts];
        taken_unreleased[ts] = 1'b0;
        takeback_window[ts] = 1'b0;
      end
      if (overrun_pulses != expected_overrun)
        fail($sformatf("burst %0d (ts %0d bnum %0d): %0d st_overrun pulses before its st_burst_done, expected %0d",
                       item.idx, ts, bnum, overrun_pulses, expected_overrun));
      overrun_expected_total += expected_overrun;
      overrun_pulses = 0;
      current_block[ts][bnum] = item.idx;

      if (readback_on && item.readback) begin
        job.kind = JOB_DONE;
        job.ts = ts;
        job.bnum = bnum;
        job.rec = rec;
        job.usf = -1;
        job.epoch = epoch;
        job_queue.push_back(job);
      end
    endfunction

    function automatic void on_usf_valid();
      usf_item_t item;
      job_t job;
      if (usf_queue.size() == 0) begin
        fail("st_usf_valid with no block expected to complete");
        return;
      end
      item = usf_queue.pop_front();
      if (done_count < item.done_number)
        fail($sformatf("st_usf_valid for ts %0d before the last burst of its block was written", item.ts));
      handover_pending[item.ts] = 1'b1;
      for (int b = 0; b < 4; b++)
        handover_block[item.ts][b] = usf_block[item.usf][b];
      usf_count++;
      if (!usf_readback)
        return;
      job.kind = JOB_USF;
      job.ts = item.ts;
      job.bnum = 3;
      job.rec = -1;
      job.usf = item.usf;
      job.epoch = epoch;
      job_queue.push_back(job);
    endfunction

    function automatic void core_monitor();
      logic done;
      logic usf;
      logic over;
      logic irq_now;
      logic busy;
      bit event_now;
      longint ready_cycle;
      done = st_burst_done;
      usf = st_usf_valid;
      over = st_overrun;
      irq_now = irq;
      busy = st_busy;

      if (!pins.rst_core_n) begin
        if (done !== 1'b0 || usf !== 1'b0 || over !== 1'b0 || irq_now !== 1'b0 || busy !== 1'b0)
          fail("core status outputs not low during the core reset");
        irq_last = 1'b0;
        busy_history = 3'd0;
        return;
      end
      if ($isunknown({done, usf, over, irq_now, busy, st_mod_8psk}))
        fail("unknown value on a core status output");

      if (over === 1'b1) begin
        overrun_pulses++;
        overrun_total++;
      end
      if (done === 1'b1)
        on_burst_done(core_cycle);
      if (usf === 1'b1) begin
        last_usf_cycle = core_cycle;
        on_usf_valid();
      end

      // Latency limit, counted from the last sample or from the end of the work ahead of the burst
      if (done_queue.size() != 0) begin
        ready_cycle = done_queue[0].last_cycle;
        if (last_done_cycle > ready_cycle)
          ready_cycle = last_done_cycle;
        if (last_usf_cycle > ready_cycle)
          ready_cycle = last_usf_cycle;
        if (core_cycle - ready_cycle > BURST_CYCLE_LIMIT)
          abort_run($sformatf("burst %0d (ts %0d bnum %0d): no st_burst_done %0d cycles after it could be taken",
                              done_queue[0].idx, burst_ts[done_queue[0].idx], burst_bnum[done_queue[0].idx],
                              BURST_CYCLE_LIMIT));
      end

      // Interrupt follows every masked event
      event_now = (done === 1'b1 && int_mask_shadow[INT_BURST_DONE]) || (usf === 1'b1 && int_mask_shadow[INT_USF_VALID])
                  || (over === 1'b1 && int_mask_shadow[INT_OVERRUN]);
      if (done === 1'b1 || usf === 1'b1 || over === 1'b1)
        last_event_cycle = core_cycle;
      if (event_now && irq_now !== 1'b1 && irq_deadline < 0)
        irq_deadline = core_cycle + 3;
      if (irq_deadline >= 0) begin
        if (irq_now === 1'b1) begin
          irq_deadline = -1;
        end else if (core_cycle >= irq_deadline) begin
          fail("irq did not rise after a masked interrupt event");
          irq_deadline = -1;
        end
      end
      if (irq_rise_checked && irq_now === 1'b1 && irq_last === 1'b0 && core_cycle - last_event_cycle > 4
          && core_cycle > irq_free_after)
        fail("irq rose with no st_burst_done, st_usf_valid or st_overrun behind it (DROP or DISCARD set?)");
      if (irq_now === 1'b1 && irq_last === 1'b0)
        irq_rise_cycle = core_cycle;
      if (irq_now === 1'b0 && irq_last === 1'b1) begin
        irq_fall_cycle = core_cycle;
        if (core_cycle - irq_rise_cycle <= 3)
          irq_short_pulses++;
      end
      irq_high_run = (irq_now === 1'b1) ? irq_high_run + 1 : 0;
      if (hammer_on && irq_high_run == 200)
        fail("irq stayed high for 200 cycles while INT_STATUS was being cleared");
      irq_last = irq_now;
      if (busy === 1'b1 && busy_history[0] !== 1'b1)
        busy_rise_cycle = core_cycle;
      busy_history = {busy_history[1:0], busy};
    endfunction

    // Register master and handshake monitor

    task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit ok);
      int resets;
      int core_resets;
      longint start;
      bit acked;
      ok = 1'b0;
      acked = 1'b0;
      access_acked = 1'b0;
      rdata = 32'd0;
      while (reg_lock)
        @(posedge clk_fab);
      reg_lock = 1'b1;
      forever begin
        @(posedge clk_fab);
        if (pins.rst_fab_n && reg_ack === 1'b0) begin
          @(negedge clk_fab);
          if (pins.rst_fab_n)
            break;
        end
      end
      resets = fab_reset_count;
      core_resets = core_reset_count;
      pins.reg_req = 1'b1;
      pins.reg_we = write;
      pins.reg_addr = addr;
      pins.reg_wdata = wdata;
      -> pins_written;
      start = fab_cycle;
      last_req_time = $realtime;
      last_req_core_cycle = core_cycle;
      forever begin
        @(posedge clk_fab);
        if (fab_reset_count != resets)
          break;
        if (reg_ack === 1'b1) begin
          rdata = reg_rdata;
          acked = 1'b1;
          access_acked = 1'b1;
          access_ack_time = $realtime;
          last_ack_time = $realtime;
          if (core_resets == core_reset_count && access_timed(addr))
            check_access_length(int'(fab_cycle - start) + 1, write, addr);
          break;
        end
        if (fab_cycle - start > reg_timeout) begin
          fail($sformatf("no reg_ack %0d fabric cycles after a %s of address %02h", reg_timeout,
                         write ? "write" : "read", addr));
          break;
        end
      end
      if (fab_reset_count == resets)
        @(negedge clk_fab);
      pins.reg_req = 1'b0;
      -> pins_written;
      if (acked) begin
        forever begin
          @(posedge clk_fab);
          if (fab_reset_count != resets || reg_ack !== 1'b1)
            break;
          if (fab_cycle - start > 2 * reg_timeout) begin
            fail("reg_ack stuck high after reg_req fell");
            break;
          end
        end
        ok = (fab_reset_count == resets);
        last_access_cycles = int'(fab_cycle - start);
        if (ok && write && addr == REG_INT_MASK) begin
          int_mask_shadow = wdata[4:0];
          irq_free_after = core_cycle + 8;
        end
      end
      reg_lock = 1'b0;
    endtask

    // TAPRF reads wait for a free tap file port, and an access near a reset waits for it
    function automatic bit access_timed(logic [7:0] addr);
      bit functional;
      functional = (core_period > 7.14 && core_period < 7.28 && fab_period > 9.51 && fab_period < 9.72);
      return functional && addr[7:5] != 3'b001 && pins.rst_core_n && pins.rst_fab_n
             && last_req_time - core_reset_rise > 20.0 * fab_period && last_req_time - fab_reset_rise > 20.0 * fab_period;
    endfunction

    // Edges from the first that samples reg_req high to the first that shows reg_ack high, both counted
    function automatic void check_access_length(int edges, bit write, logic [7:0] addr);
      string kind;
      kind = "read";
      if (write)
        kind = "write";
      if (edges < ACCESS_MIN_CYCLES || edges > ACCESS_MAX_CYCLES)
        fail($sformatf("a %s of address %02h took %0d fabric cycles to reg_ack, expected %0d to %0d", kind, addr,
                       edges, ACCESS_MIN_CYCLES, ACCESS_MAX_CYCLES));
    endfunction

    task automatic reg_write(logic [7:0] addr, logic [31:0] data);
      logic [31:0] rdata;
      bit ok;
      reg_access(1'b1, addr, data, rdata, ok);
      if (!ok)
        fail($sformatf("write of %08h to %02h was not completed", data, addr));
    endtask

    task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
      bit ok;
      for (int attempt = 0; attempt < 4; attempt++) begin
        reg_access(1'b0, addr, 32'd0, data, ok);
        if (ok)
          return;
      end
      fail($sformatf("read of %02h was not completed", addr));
    endtask

    task automatic read_check(logic [7:0] addr, logic [31:0] expected, logic [31:0] mask, string what,
                              int job_epoch = -1);
      logic [31:0] value;
      reg_read(addr, value);
      if (job_epoch >= 0 && job_epoch != epoch)
        return;
      if ((value & mask) !== (expected & mask))
        fail($sformatf("%s: register %02h reads %08h, expected %08h (mask %08h)", what, addr, value, expected, mask));
    endtask

    function automatic void reg_monitor();
      logic req_now;
      logic ack_now;
      req_now = pins.reg_req;
      ack_now = reg_ack;
      if (fab_reset_near_fab()) begin
        if (ack_now !== 1'b0)
          fail("reg_ack not low during or just after the fabric reset");
      end else begin
        if ($isunknown(ack_now))
          fail("unknown value on reg_ack");
        if (ack_now === 1'b1 && req_seen !== 1'b1)
          fail("reg_ack high although reg_req was low in the cycle before");
        if (ack_now === 1'b0 && ack_seen === 1'b1 && req_seen === 1'b1 && !core_reset_near_fab())
          fail("reg_ack fell while reg_req was still high");
        // The value seen here was set at the previous edge, so that edge must have been inside the reset
        if (ack_now === 1'b1 && ack_seen === 1'b0 && core_low_seen && !pins.rst_core_n)
          fail("reg_ack rose during the core reset");
        if (ack_now === 1'b1 && ack_seen === 1'b1 && reg_rdata !== rdata_seen)
          fail("reg_rdata changed while reg_ack was high");
        if (ack_now === 1'b1 && pins.reg_we === 1'b1 && reg_rdata !== 32'd0)
          fail($sformatf("reg_rdata is %08h while a write is acknowledged", reg_rdata));
      end
      req_seen = req_now;
      ack_seen = ack_now;
      core_low_seen = !pins.rst_core_n;
      rdata_seen = reg_rdata;
    endfunction

    // Readback of results after each event

    task automatic run_job(job_t job);
      logic [31:0] head;
      string what;
      if (job.epoch != epoch)
        return;
      if (job.kind == JOB_DONE) begin
        head = record_word(job.rec, 0);
        what = $sformatf("burst record %0d (ts %0d bnum %0d)", job.rec, job.ts, job.bnum);
        read_check(REG_LAST_BURST, {23'd0, head[8:0]}, 32'hFFFF_FFFF, {what, " LAST_BURST"}, job.epoch);
        read_check(REG_RESID_GMSK, record_word(job.rec, 1), 32'hFFFF_FFFF, {what, " RESID_GMSK"}, job.epoch);
        read_check(REG_RESID_8PSK, record_word(job.rec, 2), 32'hFFFF_FFFF, {what, " RESID_8PSK"}, job.epoch);
        if (job.bnum == 0)
          read_check(REG_USF_RESULT0 + 8'(job.ts), 32'd0, 32'h8000_0000, {what, " USF_RESULT.VALID after burst 0"},
                     job.epoch);
        if (int_mode == 1)
          int_event_check(INT_BURST_DONE, what);
      end else begin
        what = $sformatf("USF record %0d (ts %0d)", job.usf, job.ts);
        read_check(REG_USF_RESULT0 + 8'(job.ts), usf_value[job.usf], 32'hFFFF_FFFF, {what, " USF_RESULT"}, job.epoch);
        if (int_mode == 1)
          int_event_check(INT_USF_VALID, what);
      end
    endtask

    task automatic int_event_check(int bit_index, string what);
      logic [31:0] status;
      reg_read(REG_INT_STATUS, status);
      if (status[bit_index] !== 1'b1)
        fail($sformatf("%s: INT_STATUS %02h lacks bit %0d", what, status, bit_index));
      if ((status[4:0] & int_never) != 5'd0)
        fail($sformatf("%s: INT_STATUS %02h has unexpected bits", what, status));
      if (status[31:5] !== 27'd0)
        fail($sformatf("%s: INT_STATUS %08h has bits above 4", what, status));
      reg_write(REG_INT_STATUS, 32'd1 << bit_index);
      reg_read(REG_INT_STATUS, status);
      if (status[bit_index] !== 1'b0)
        fail($sformatf("%s: INT_STATUS bit %0d still set after writing 1 to it", what, bit_index));
    endtask

    function automatic bit readback_idle();
      return job_queue.size() == 0 && !job_active;
    endfunction

    // Decoder model and soft-bit port monitor

    function automatic void decoder_drop_blocks();
      if (reading_ts >= 0) begin
        blocks_abandoned++;
        reading_ts = -1;
      end
      blocks_abandoned += read_queue.size();
      read_queue.delete();
    endfunction

    function automatic void start_block_read(int ts);
      int swap;
      int j;
      reading_ts = ts;
      reading_count = 0;
      reading_tail = 5;
      case (read_order)
        1: begin
          reading_order[0] = 255;
          reading_order[1] = 232;
          for (int i = 0; i < BLOCK_WORDS; i++)
            reading_order[2 + i] = BLOCK_WORDS - 1 - i;
          reading_length = BLOCK_WORDS + 2;
        end
        2: begin
          for (int i = 0; i < BLOCK_WORDS; i++)
            reading_order[i] = i;
          for (int i = BLOCK_WORDS - 1; i > 0; i--) begin
            j = $urandom_range(0, i);
            swap = reading_order[i];
            reading_order[i] = reading_order[j];
            reading_order[j] = swap;
          end
          for (int i = 0; i < 24; i++)
            reading_order[BLOCK_WORDS + i] = $urandom_range(0, 255);
          reading_length = BLOCK_WORDS + 24;
        end
        default: begin
          for (int i = 0; i < BLOCK_WORDS; i++)
            reading_order[i] = i;
          reading_order[BLOCK_WORDS] = 232;
          reading_order[BLOCK_WORDS + 1] = 240;
          reading_order[BLOCK_WORDS + 2] = 255;
          reading_length = BLOCK_WORDS + 3;
        end
      endcase
    endfunction

    function automatic void soft_bit_monitor();
      logic [3:0] ready_now;
      logic [3:0] release_now;
      int slot;
      int old;
      bit optional;
      bit loose;
      logic [31:0] expected;

      ready_now = sb_ready;
      release_now = pins.sb_release;
      if (fab_reset_near_fab())
        fab_window_last = $realtime;
      if ($isunknown({ready_now, sb_rd_valid}))
        fail("unknown value on sb_ready or sb_rd_valid");
      if (fab_reset_near_fab() && (ready_now !== 4'd0 || sb_rd_valid !== 1'b0))
        fail("sb_ready or sb_rd_valid not low during or just after the fabric reset");
      if (core_reset_near_fab() && ready_now !== 4'd0)
        fail("sb_ready not low during or just after the core reset");

      for (int ts = 0; ts < 4; ts++) begin
        // Release takes effect in the next cycle
        if (release_last[ts] && ready_last[ts] && ready_now[ts] === 1'b1)
          fail($sformatf("sb_ready[%0d] still high in the cycle after its release", ts));

        if (ready_now[ts] === 1'b1 && ready_last[ts] !== 1'b1) begin
          if (!handover_pending[ts]) begin
            fail($sformatf("sb_ready[%0d] rose with no complete block posted", ts));
          end else begin
            handover_pending[ts] = 1'b0;
            held[ts] = 1'b1;
            for (int b = 0; b < 4; b++)
              held_block[ts][b] = handover_block[ts][b];
            handovers_seen++;
            block_read_done[ts] = 1'b0;
            read_queue.push_back(ts);
            if (quick_release[ts] >= 0)
              release_wait[ts] = quick_release[ts];
          end
        end

        // A fall right after a release was checked above
        if (ready_now[ts] !== 1'b1 && ready_last[ts] === 1'b1)
          ready_fall_time[ts] = $realtime;
        if (ready_now[ts] !== 1'b1 && ready_last[ts] === 1'b1 && !release_last[ts]) begin
          if (fab_reset_near_fab() || core_reset_near_fab() || !pins.rst_core_n) begin
            held[ts] = 1'b0;
          end else if (takeback_window[ts]) begin
            taken_unreleased[ts] = held[ts];
            held[ts] = 1'b0;
            if (reading_ts == ts) begin
              reading_ts = -1;
              blocks_abandoned++;
            end
            foreach (read_queue[i]) begin
              if (read_queue[i] == ts) begin
                read_queue.delete(i);
                blocks_abandoned++;
                break;
              end
            end
          end else begin
            fail($sformatf("sb_ready[%0d] fell with no release, take-back or reset", ts));
            held[ts] = 1'b0;
          end
        end

        if (ready_now[ts] === 1'b1 && release_now[ts] === 1'b1) begin
          held[ts] = 1'b0;
          release_accepted_count[ts]++;
        end
      end

      // This cycle's read
      slot = int'(fab_cycle % 8);
      history_req[slot] = (pins.sb_rd_req === 1'b1);
      history_ts[slot] = pins.sb_rd_ts;
      history_addr[slot] = pins.sb_rd_addr;
      history_ready[slot] = (ready_now[pins.sb_rd_ts] === 1'b1);
      history_time[slot] = $realtime;
      if (ready_now[pins.sb_rd_ts] === 1'b1 && pins.sb_rd_addr < BLOCK_WORDS)
        history_data[slot] = expected_word(int'(pins.sb_rd_ts), int'(pins.sb_rd_addr));
      else
        history_data[slot] = 32'd0;

      // Data of the read three cycles back
      old = int'((fab_cycle + 5) % 8);
      if (fab_cycle >= 3) begin
        optional = (fab_window_last >= history_time[old] - 0.001);
        loose = optional || (core_reset_fall >= history_time[old] - fab_period - 0.001
                             && core_reset_fall <= $realtime);
        if (sb_rd_valid === 1'b1) begin
          if (!history_req[old]) begin
            fail("sb_rd_valid with no read three cycles before");
          end else if (sb_rd_data !== history_data[old] && !(loose && sb_rd_data === 32'd0)) begin
            fail($sformatf("soft-bit read of ts %0d word %0d: got %08h, expected %08h (sb_ready was %b)",
                           history_ts[old], history_addr[old], sb_rd_data, history_data[old], history_ready[old]));
          end else if (history_ready[old] && history_addr[old] < BLOCK_WORDS) begin
            words_checked++;
          end else begin
            zero_reads_checked++;
          end
        end else if (history_req[old] && !optional && !loose) begin
          fail($sformatf("no sb_rd_valid three cycles after a read of ts %0d word %0d", history_ts[old],
                         history_addr[old]));
        end
        if (sign_check && sb_rd_valid === 1'b1 && history_req[old] && history_ready[old]
            && history_addr[old] < BLOCK_WORDS)
          sign_word(int'(history_ts[old]), int'(history_addr[old]), sb_rd_data);
      end

      // Other flags after a release-cycle read
      // The read counts only if every other flag stays low in the two cycles after the release,
      // because any flag holds the select gate open there.
      if (release_check_ts >= 0) begin
        if (release_check_edges < 2 && (ready_now & ~(4'd1 << release_check_ts)) !== 4'd0) begin
          release_check_ts = -1;
        end else if (release_check_edges == 0) begin
          release_reads_clean[release_check_ts]++;
          release_check_ts = -1;
        end else begin
          release_check_edges--;
        end
      end

      ready_last = ready_now;
      release_last = release_now;
    endfunction

    // A soft bit must be positive for a sent 0 and negative for a sent 1
    function automatic void sign_word(int ts, int addr, logic [31:0] data);
      int idx;
      int rec;
      int word;
      int bits;
      int k;
      logic [31:0] sent;
      logic signed [4:0] value;
      idx = held_block[ts][addr / BURST_WORDS];
      if (idx < 0 || burst_record[idx] < 0)
        return;
      rec = burst_record[idx];
      word = addr % BURST_WORDS;
      bits = record_word(rec, 0)[4] ? PSK_SOFT_BITS : GMSK_SOFT_BITS;
      sent = sent_mem[rec * SENT_WORDS + 1 + word];
      sign_wrong[rec][word][0] = 0;
      sign_wrong[rec][word][1] = 0;
      for (int j = 0; j < 6; j++) begin
        k = 6 * word + j;
        value = data[5 * j +: 5];
        if (k < bits && (sent[5 * j] ? value >= 0 : value <= 0))
          sign_wrong[rec][word][k >= bits / 2]++;
      end
      sign_seen[rec][word] = 1'b1;
    endfunction

    function automatic void check_signs(string name);
      int words;
      int bits;
      int wrong [2];
      int total;
      logic [31:0] head;
      total = 0;
      for (int rec = 0; rec < num_records; rec++) begin
        head = record_word(rec, 0);
        bits = head[4] ? PSK_SOFT_BITS : GMSK_SOFT_BITS;
        words = 0;
        wrong[0] = 0;
        wrong[1] = 0;
        for (int w = 0; w < BURST_WORDS; w++) begin
          words += sign_seen[rec][w];
          wrong[0] += sign_wrong[rec][w][0];
          wrong[1] += sign_wrong[rec][w][1];
        end
        total += wrong[0] + wrong[1];
        if (words != BURST_WORDS)
          fail($sformatf("%s: only %0d of the %0d words of burst record %0d were read for the sign check", name, words,
                         BURST_WORDS, rec));
        if (wrong[0] + wrong[1] != 0)
          fail($sformatf("%s: burst record %0d (ts %0d bnum %0d, %s): %0d of %0d soft bits wrong or zero against the sent bits, %0d of %0d in the backward half and %0d of %0d in the forward half",
                         name, rec, head[1:0], head[3:2], head[4] ? "8PSK" : "GMSK", wrong[0] + wrong[1], bits,
                         wrong[0], bits / 2, wrong[1], bits / 2));
      end
      note($sformatf("%s: soft-bit signs of %0d bursts checked against the sent bits, %0d wrong or zero", name,
                     num_records, total));
    endfunction

    function automatic void decoder_step();
      logic request;
      logic [1:0] ts;
      logic [7:0] addr;
      logic [3:0] releasing;
      bit release_next;
      int words [$];
      request = 1'b0;
      ts = 2'($urandom);
      addr = 8'($urandom);
      if (!pins.rst_fab_n) begin
        pins.sb_rd_req = 1'b0;
        pins.sb_release = 4'd0;
        request_last = 1'b0;
        -> pins_written;
        return;
      end

      // Releases
      for (int t = 0; t < 4; t++) begin
        if (release_wait[t] > 0) begin
          release_wait[t]--;
        end else if (release_wait[t] == 0) begin
          release_pending[t] = 1'b1;
          release_wait[t] = -1;
        end
      end
      pins.sb_release = release_pending;
      -> pins_written;
      releasing = release_pending;
      release_pending = 4'd0;
      release_next = 1'b0;
      for (int t = 0; t < 4; t++)
        release_next |= (release_wait[t] == 0);

      // Reads
      if (force_read) begin
        request = 1'b1;
        ts = force_read_ts;
        addr = force_read_addr;
        force_read = 1'b0;
      end else if (hammer_ts >= 0) begin
        request = 1'b1;
        ts = 2'(hammer_ts);
        addr = 8'(hammer_addr);
        hammer_addr = (hammer_addr + 37) % 256;
      end else if (reading_ts >= 0) begin
        if (reading_count < reading_length) begin
          request = 1'b1;
          ts = 2'(reading_ts);
          addr = 8'(reading_order[reading_count]);
          reading_count++;
        end else if (reading_tail > 0) begin
          reading_tail--;
        end else begin
          blocks_read++;
          block_read_done[reading_ts] = 1'b1;
          if (auto_release[reading_ts])
            release_wait[reading_ts] = release_delay;
          reading_ts = -1;
        end
      end else if (release_reads && $onehot(releasing) && sb_ready === releasing && !request_last) begin
        // A read in the cycle of the release, with no other flag set at the port, must still
        // return its word. Words 20 to 57 of a GMSK burst hold no soft bits, so the read picks a
        // word that is not zero, or a lost word would pass.
        request = 1'b1;
        ts = 2'($clog2(releasing));
        for (int a = 0; a < BLOCK_WORDS; a++)
          if (expected_word(int'(ts), a) != 32'd0)
            words.push_back(a);
        if (words.size() != 0) begin
          addr = 8'(words[$urandom_range(0, words.size() - 1)]);
          release_check_ts = int'(ts);
          release_check_edges = 2;
        end else begin
          addr = 8'(int'(addr) % BLOCK_WORDS);
        end
        release_reads_seen[ts]++;
      end else if (read_queue.size() != 0) begin
        start_block_read(read_queue.pop_front());
      end else if (probe_rate > 0 && !(release_reads && release_next) && $urandom_range(0, probe_rate - 1) == 0) begin
        request = 1'b1;
      end
      request_last = request;
      pins.sb_rd_req = request;
      pins.sb_rd_ts = ts;
      pins.sb_rd_addr = addr;
      -> pins_written;
    endfunction

    // Sample driver

    // Inputs change at the falling edge, half a cycle before the design samples them
    task automatic drive_idle();
      @(negedge clk_core);
      pins.smp_valid = 1'b0;
      pins.smp_start = 1'($urandom);
      pins.smp_ts = 2'($urandom);
      pins.smp_bnum = 2'($urandom);
      pins.smp_i = 12'($urandom);
      pins.smp_q = 12'($urandom);
      -> pins_written;
    endtask

    task automatic drive_sample(int idx, int n);
      logic [31:0] word;
      word = burst_word(idx, n);
      @(negedge clk_core);
      pins.smp_valid = 1'b1;
      pins.smp_start = (n == 0);
      pins.smp_ts = (n == 0) ? 2'(burst_ts[idx]) : 2'($urandom);
      pins.smp_bnum = (n == 0) ? 2'(burst_bnum[idx]) : 2'($urandom);
      pins.smp_i = word[11:0];
      pins.smp_q = word[27:16];
      -> pins_written;
      last_sample_cycle = core_cycle;
      last_sample_time = $realtime;
    endtask

    // Valid samples that belong to no burst
    task automatic send_stray_samples(int count);
      @(posedge clk_core);
      for (int n = 0; n < count; n++) begin
        @(negedge clk_core);
        pins.smp_valid = 1'b1;
        pins.smp_start = 1'b0;
        pins.smp_ts = 2'($urandom);
        pins.smp_bnum = 2'($urandom);
        pins.smp_i = 12'($urandom);
        pins.smp_q = 12'($urandom);
        -> pins_written;
        @(posedge clk_core);
      end
      drive_idle();
    endtask

    task automatic wait_free_buffer();
      logic [31:0] status;
      for (int tries = 0; ; tries++) begin
        reg_read(REG_STATUS, status);
        if (status[2:1] == 2'd0 || status[4:3] == 2'd0)
          break;
        if (tries == 5000) begin
          fail($sformatf("no burst buffer became free (STATUS %08h)", status));
          finish_run();
        end
        repeat (6)
          @(posedge clk_fab);
      end
    endtask

    task automatic wait_engine_idle();
      logic [31:0] status;
      longint start;
      start = core_cycle;
      while (done_queue.size() != 0 || usf_queue.size() != 0 || !readback_idle()) begin
        @(posedge clk_core);
        if (core_cycle - start > 200000) begin
          fail($sformatf("engine did not go idle: %0d bursts and %0d USF results outstanding", done_queue.size(),
                         usf_queue.size()));
          finish_run();
        end
      end
      for (int tries = 0; ; tries++) begin
        reg_read(REG_STATUS, status);
        if (status[0] == 1'b0 && status[4:1] == 4'd0)
          break;
        if (tries == 5000) begin
          fail($sformatf("STATUS stays busy (%08h)", status));
          finish_run();
        end
        repeat (6)
          @(posedge clk_fab);
      end
    endtask

    function automatic void burst_complete(int idx, longint cycle);
      bit equalize;
      bit discard;
      bit complete;
      int usf;
      done_item_t item;
      usf_item_t usf_item;
      model_take(idx, equalize, discard, complete);
      if (discard)
        discard_expected++;
      if (equalize) begin
        if (burst_record[idx] < 0) begin
          fail($sformatf("bench: burst %0d would be equalized but the case has no record for it", idx));
          return;
        end
        item.idx = idx;
        item.last_cycle = cycle;
        item.readback = 1'b1;
        done_queue.push_back(item);
        pushed_bursts++;
        if (burst_bnum[idx] == 0)
          takeback_window[burst_ts[idx]] = 1'b1;
      end
      if (complete) begin
        usf = find_usf_record(burst_ts[idx]);
        if (usf < 0) begin
          fail($sformatf("bench: the block ending with burst %0d has no USF record in this case", idx));
          return;
        end
        usf_item.usf = usf;
        usf_item.ts = burst_ts[idx];
        usf_item.done_number = done_count + done_queue.size();
        usf_queue.push_back(usf_item);
      end
    endfunction

    // Sends samples 0 to count-1 of a burst; a core reset ends it early
    task automatic send_burst(int idx, int mode = SEND_NORMAL, int count = BURST_SAMPLES, bit pacing = 1'b1);
      int gaps;
      int resets;
      if (pacing && serial_pacing)
        wait_engine_idle();
      if (pacing && status_pacing)
        wait_free_buffer();
      resets = core_reset_count;
      @(posedge clk_core);
      for (int n = 0; n < count; n++) begin
        if (n > 0) begin
          gaps = cadence - 1 + (random_gaps ? $urandom_range(0, 2) : 0);
          repeat (gaps) begin
            drive_idle();
            @(posedge clk_core);
          end
        end
        if (n == BURST_SAMPLES - 1 && hold_last && mode == SEND_NORMAL) begin
          while (done_queue.size() != 0 || usf_queue.size() != 0 || !readback_idle()) begin
            drive_idle();
            @(posedge clk_core);
          end
        end
        if (core_reset_count != resets) begin
          drive_idle();
          return;
        end
        drive_sample(idx, n);
        @(posedge clk_core);
      end
      drive_idle();
      if (core_reset_count != resets)
        return;
      if (count == BURST_SAMPLES && mode == SEND_NORMAL)
        burst_complete(idx, last_sample_cycle);
      if (mode == SEND_DROPPED || count < BURST_SAMPLES)
        drop_expected++;
    endtask

    // Common sequences

    task automatic power_up(real length_ns);
      #(1.7);
      assert_resets(1'b1, 1'b1, length_ns, 1'b1);
    endtask

    task automatic load_registers();
      logic [31:0] value;
      regs_lost = 1'b0;
      for (int i = 0; i < num_reg_writes; i++)
        reg_write(reg_write_addr[i], reg_write_data[i]);
      for (int i = 0; i < num_reg_writes; i++) begin
        reg_read(reg_write_addr[i], value);
        if (value !== (reg_write_data[i] & reg_mask(reg_write_addr[i])))
          fail($sformatf("register %02h reads %08h after writing %08h", reg_write_addr[i], value, reg_write_data[i]));
      end
    endtask

    function automatic int reg_kind(logic [7:0] addr);
      if (addr == 8'h00 || addr == 8'h02 || (addr >= 8'h05 && addr <= 8'h07))
        return KIND_RO;
      if (addr == 8'h01 || addr == 8'h04 || (addr >= 8'h08 && addr <= 8'h0C))
        return KIND_RW;
      if (addr == 8'h03)
        return KIND_RW1C;
      if (addr >= 8'h10 && addr <= 8'h13)
        return KIND_RO;
      if (addr >= 8'h20 && addr <= 8'h3F)
        return KIND_RO;
      if (addr >= 8'h40 && addr <= 8'h5F)
        return KIND_RW;
      if ((addr >= 8'h80 && addr <= 8'hA3) || (addr >= 8'hC0 && addr <= 8'hE3))
        return KIND_RW;
      return KIND_UNMAPPED;
    endfunction

    function automatic logic [31:0] reg_mask(logic [7:0] addr);
      if (addr == REG_CTRL)
        return 32'h0000_0FF1;
      if (addr == REG_INT_STATUS || addr == REG_INT_MASK)
        return 32'h0000_001F;
      if (addr >= 8'h08 && addr <= 8'h0B)
        return 32'h03FF_FFFF;
      if (addr == REG_USF_LEN)
        return 32'h0000_3F3F;
      if (addr >= 8'h40 && addr <= 8'h5F)
        return addr[0] ? 32'h0000_000F : 32'hFFFF_FFFF;
      if ((addr >= 8'h80 && addr <= 8'hA3) || (addr >= 8'hC0 && addr <= 8'hE3))
        return 32'h0000_07FF;
      return 32'd0;
    endfunction

    function automatic logic [31:0] reg_reset(logic [7:0] addr);
      if (addr == REG_ID)
        return ID_VALUE;
      if (addr == REG_CTRL)
        return CTRL_RESET;
      if (addr == REG_USF_LEN)
        return USF_LEN_RESET;
      return 32'd0;
    endfunction

    task automatic wait_quiet(string what, longint limit = 400000);
      longint start;
      int idle;
      bit pending;
      start = core_cycle;
      idle = 0;
      forever begin
        @(posedge clk_core);
        pending = done_queue.size() != 0 || usf_queue.size() != 0 || !readback_idle() || reading_ts >= 0
                  || read_queue.size() != 0 || st_busy === 1'b1;
        for (int ts = 0; ts < 4; ts++)
          pending |= handover_pending[ts] || release_wait[ts] >= 0;
        idle = pending ? 0 : idle + 1;
        if (idle >= 64)
          break;
        if (core_cycle - start > limit) begin
          fail($sformatf("%s: still waiting after %0d cycles for %0d bursts and %0d USF results", what, limit,
                         done_queue.size(), usf_queue.size()));
          finish_run();
        end
      end
    endtask

    // STATUS once everything has settled
    task automatic check_status(string what);
      logic [31:0] status;
      logic [3:0] owner;
      logic [3:0] collect;
      reg_read(REG_STATUS, status);
      for (int ts = 0; ts < 4; ts++) begin
        owner[ts] = held[ts];
        collect[ts] = model_collect[ts];
      end
      if (status[0] !== 1'b0 || status[4:1] !== 4'd0)
        fail($sformatf("%s: STATUS %08h shows a busy engine or buffer", what, status));
      if (status[11:8] !== owner)
        fail($sformatf("%s: STATUS.OWNER is %h, expected %h", what, status[11:8], owner));
      if (status[15:12] !== collect)
        fail($sformatf("%s: STATUS.COLLECT is %h, expected %h", what, status[15:12], collect));
      for (int ts = 0; ts < 4; ts++)
        if (collect[ts] && int'(status[16 + 2 * ts +: 2]) != model_expect[ts])
          fail($sformatf("%s: STATUS.EXPECT of ts %0d is %0d, expected %0d", what, ts, status[16 + 2 * ts +: 2],
                         model_expect[ts]));
      if (status[7:5] !== 3'd0 || status[31:24] !== 8'd0)
        fail($sformatf("%s: STATUS %08h has unused bits set", what, status));
    endtask

    // INT_STATUS against the expected set bits, irq against the mask, then clear
    task automatic check_interrupts(logic [4:0] expected, logic [4:0] care, string what);
      logic [31:0] status;
      reg_read(REG_INT_STATUS, status);
      if ((status[4:0] & care) !== (expected & care) || status[31:5] !== 27'd0)
        fail($sformatf("%s: INT_STATUS %02h, expected %02h (bits %02h)", what, status, expected, care));
      repeat (4)
        @(posedge clk_core);
      if (irq !== |(status[4:0] & int_mask_shadow))
        fail($sformatf("%s: irq %b with INT_STATUS %02h and INT_MASK %02h", what, irq, status[4:0], int_mask_shadow));
      if (status[4:0] != 5'd0) begin
        reg_write(REG_INT_STATUS, {27'd0, status[4:0]});
        reg_read(REG_INT_STATUS, status);
        if ((status[4:0] & care) !== 5'd0)
          fail($sformatf("%s: INT_STATUS %02h after clearing", what, status));
        repeat (4)
          @(posedge clk_core);
        if (irq !== 1'b0 && (status[4:0] & int_mask_shadow) == 5'd0)
          fail($sformatf("%s: irq still high after INT_STATUS was cleared", what));
      end
    endtask

    task automatic check_taprf(int idx, string what);
      logic [31:0] value;
      logic [19:0] expected;
      bit psk;
      int wrong;
      psk = record_word(burst_record[idx], 0)[4];
      wrong = 0;
      for (int entry = 0; entry < 32; entry++) begin
        reg_read(REG_TAPRF0 + 8'(entry), value);
        expected = forward_tap_entry(idx, psk, entry);
        if (value !== {12'd0, expected}) begin
          wrong++;
          if (wrong <= 4)
            fail($sformatf("%s: TAPRF%0d reads %08h, expected %05h (forward taps of burst %0d)", what, entry, value,
                           expected, idx));
        end
      end
      if (wrong > 4)
        fail($sformatf("%s: %0d TAPRF entries wrong in all", what, wrong));
    endtask

    task automatic wait_ready(int ts, string what);
      longint start;
      start = core_cycle;
      while (!(held[ts] && block_read_done[ts] && reading_ts != ts)) begin
        @(posedge clk_fab);
        if (core_cycle - start > 200000) begin
          fail($sformatf("%s: block of ts %0d never became ready and read", what, ts));
          finish_run();
        end
      end
    endtask

    // The decoder drives it at the next falling edge, so calls in a row give consecutive cycles
    task automatic release_now(logic [3:0] mask);
      @(posedge clk_fab);
      release_pending |= mask;
    endtask

    // End of run

    task automatic finish_run();
      if (run_finished)
        return;
      if (done_queue.size() != 0)
        fail($sformatf("%0d expected bursts never finished", done_queue.size()));
      if (usf_queue.size() != 0)
        fail($sformatf("%0d expected USF results never posted", usf_queue.size()));
      for (int ts = 0; ts < 4; ts++)
        if (handover_pending[ts])
          fail($sformatf("block of ts %0d was posted but sb_ready never rose", ts));
      if (handovers_seen != blocks_read + blocks_abandoned + (reading_ts >= 0) + read_queue.size())
        fail($sformatf("%0d blocks handed over, %0d read and %0d cut short", handovers_seen, blocks_read,
                       blocks_abandoned));
      if (overrun_total != overrun_expected_total)
        fail($sformatf("%0d st_overrun pulses in all, %0d expected", overrun_total, overrun_expected_total));
      $display("SUMMARY test %s at %0.1f us: %0d bursts finished, %0d USF results, %0d blocks read, %0d soft-bit words and %0d zero reads checked",
               test_name, $realtime / 1000.0, done_count, usf_count, blocks_read, words_checked, zero_reads_checked);
      if (done_count != 0)
        $display("SUMMARY burst cycles from last sample to st_burst_done: %0d to %0d", min_latency, max_latency);
      run_finished = 1'b1;
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", error_count);
      $finish;
    endtask

    // Tests

    // Case runs: every burst of a case in file order
    task automatic test_case_run(string name);
      int last_idx;
      longint done_before;
      longint usf_before;
      done_before = done_count;
      usf_before = usf_count;
      load_case(name);
      readback_on = 1'b1;
      hold_last = 1'b1;
      release_reads = (name == "gmsk");
      case (name)
        "gmsk": begin
          int_mode = 1;
          int_never = 5'b11100;
          read_order = 0;
        end
        "8psk": begin
          int_mode = 2;
          read_order = 1;
        end
        default: begin
          int_mode = 1;
          int_never = 5'b11100;
          read_order = 2;
          random_gaps = 1'b1;
        end
      endcase
      power_up(40.0);
      send_stray_samples(5);
      load_registers();
      if (name == "8psk") begin
        // USF_LEN above 36 counts as 36, so the 8PSK results must not change
        reg_write(REG_USF_LEN, {usf_len_value[31:14], 6'd63, usf_len_value[7:0]});
        read_check(REG_USF_LEN, {18'd0, 6'd63, 2'd0, usf_len_value[5:0]}, 32'hFFFF_FFFF, "USF_LEN read back");
      end
      if (int_mode == 1)
        reg_write(REG_INT_MASK, 32'h0000_001F);
      else
        reg_write(REG_INT_MASK, 32'h0000_0007);
      irq_rise_checked = 1'b1;
      hammer_on = (int_mode == 2);

      last_idx = -1;
      for (int i = 0; i < num_bursts; i++) begin
        send_burst(i);
        if (burst_record[i] >= 0)
          last_idx = i;
      end
      wait_quiet(name);
      hammer_on = 1'b0;
      repeat (40)
        @(posedge clk_fab);
      check_status({name, " at the end"});
      check_interrupts(5'd0, 5'h1F, {name, " at the end"});
      check_taprf(last_idx, name);
      if (done_count - done_before != num_records || usf_count - usf_before != num_usf)
        fail($sformatf("%s: %0d of %0d bursts and %0d of %0d USF results seen", name, done_count - done_before,
                       num_records, usf_count - usf_before, num_usf));
      if (release_reads) begin
        for (int ts = 0; ts < 4; ts++)
          if (release_reads_clean[ts] == 0)
            fail($sformatf("%s: no read of a nonzero word of ts %0d in its release cycle with no other flag set then or in the next two cycles (%0d reads in its release cycle)",
                           name, ts, release_reads_seen[ts]));
        note($sformatf("%s: reads in the release cycle of ts 0 to 3: %0d %0d %0d %0d, with no other flag set in the next two cycles: %0d %0d %0d %0d",
                       name, release_reads_seen[0], release_reads_seen[1], release_reads_seen[2],
                       release_reads_seen[3], release_reads_clean[0], release_reads_clean[1],
                       release_reads_clean[2], release_reads_clean[3]));
      end
      if (sign_check)
        check_signs(name);
      if (name == "8psk")
        note($sformatf("irq pulses of three cycles or less under INT_STATUS clears: %0d", irq_short_pulses));
    endtask

    // Register map, interrupt rules and the tap file read-back
    task automatic test_registers();
      logic [31:0] value;
      logic [31:0] expected;
      logic [31:0] pattern;
      logic [7:0] addr;
      longint latency;
      longint irq_delay;
      longint clear_delay;
      longint target;
      longint req_cycle;
      int kind;
      int after_count;
      int before_count;

      load_case("gmsk");
      power_up(40.0);
      readback_on = 1'b1;

      // Reset values everywhere
      for (int a = 0; a < 256; a++) begin
        addr = 8'(a);
        expected = (reg_kind(addr) == KIND_UNMAPPED) ? 32'd0 : reg_reset(addr);
        read_check(addr, expected, 32'hFFFF_FFFF, "reset value");
      end

      // All ones, an address pattern, then zeros
      for (int round = 0; round < 3; round++) begin
        for (int a = 0; a < 256; a++) begin
          addr = 8'(a);
          pattern = (round == 0) ? 32'hFFFF_FFFF : (round == 1) ? ({addr, ~addr, addr, ~addr} ^ 32'h5A3C_96E1) : 32'd0;
          reg_write(addr, pattern);
        end
        for (int a = 0; a < 256; a++) begin
          addr = 8'(a);
          pattern = (round == 0) ? 32'hFFFF_FFFF : (round == 1) ? ({addr, ~addr, addr, ~addr} ^ 32'h5A3C_96E1) : 32'd0;
          kind = reg_kind(addr);
          if (kind == KIND_RW)
            expected = pattern & reg_mask(addr);
          else if (kind == KIND_RO)
            expected = reg_reset(addr);
          else
            expected = 32'd0;
          read_check(addr, expected, 32'hFFFF_FFFF, $sformatf("write pattern %0d", round));
        end
      end

      // Functional set-up
      load_registers();
      reg_write(REG_INT_MASK, 32'h0000_0001);
      cadence = 1;
      serial_pacing = 1'b1;
      hold_last = 1'b1;

      // First burst gives the burst latency and the irq delay
      send_burst(0);
      wait_engine_idle();
      latency = max_latency;
      irq_delay = irq_rise_cycle - last_done_cycle;
      if (irq !== 1'b1)
        fail("irq low with INT_STATUS.BURST_DONE set and unmasked");

      // A clear while irq is high gives the delay from reg_req to the cleared bit
      reg_write(REG_INT_STATUS, 32'h0000_0001);
      req_cycle = last_req_core_cycle;
      repeat (6)
        @(posedge clk_core);
      if (irq !== 1'b0)
        fail("irq still high after INT_STATUS.BURST_DONE was cleared");
      clear_delay = irq_fall_cycle - req_cycle - irq_delay;
      note($sformatf("burst latency %0d cycles, irq %0d cycles after st_burst_done, a clear lands %0d cycles after reg_req",
                     latency, irq_delay, clear_delay));

      // Clears aimed at the cycle of st_burst_done, swept over six cycles around it
      after_count = 0;
      before_count = 0;
      for (int offset = -2; offset <= 3; offset++) begin
        wait_engine_idle();
        reg_write(REG_INT_STATUS, 32'h0000_001F);
        fork
          send_burst(0);
        join_none
        while (done_queue.size() == 0)
          @(posedge clk_core);
        target = last_sample_cycle + latency + offset - clear_delay;
        while (core_cycle < target - 1)
          @(posedge clk_core);
        reg_write(REG_INT_STATUS, 32'h0000_0001);
        wait_engine_idle();
        repeat (6)
          @(posedge clk_core);
        if (irq === 1'b1)
          before_count++;
        else
          after_count++;
      end
      note($sformatf("clears near st_burst_done: %0d landed after it, %0d at or before it", after_count, before_count));
      if (after_count == 0 || before_count == 0)
        fail("the clear sweep did not cross the cycle of st_burst_done");

      // Write-one-to-clear per bit, and the mask
      reg_write(REG_INT_STATUS, 32'h0000_001F);
      send_burst(4, SEND_NORMAL, 40);
      send_burst(4, SEND_NORMAL, BURST_SAMPLES, 1'b0);
      wait_quiet("regs");
      read_check(REG_INT_STATUS, 32'h0000_0009, 32'hFFFF_FFFF, "INT_STATUS after a drop and a burst");
      reg_write(REG_INT_STATUS, 32'h0000_0008);
      read_check(REG_INT_STATUS, 32'h0000_0001, 32'hFFFF_FFFF, "INT_STATUS after clearing DROP alone");
      reg_write(REG_INT_STATUS, 32'h0000_0000);
      read_check(REG_INT_STATUS, 32'h0000_0001, 32'hFFFF_FFFF, "INT_STATUS after writing zero");
      check_irq(1'b1, "BURST_DONE set and unmasked");
      reg_write(REG_INT_MASK, 32'h0000_0000);
      check_irq(1'b0, "INT_MASK zero");
      reg_write(REG_INT_MASK, 32'h0000_001E);
      check_irq(1'b0, "BURST_DONE masked");
      reg_write(REG_INT_MASK, 32'h0000_0001);
      check_irq(1'b1, "BURST_DONE unmasked again");
      reg_write(REG_INT_STATUS, 32'h0000_0001);
      check_irq(1'b0, "BURST_DONE cleared");
      read_check(REG_INT_STATUS, 32'h0000_0000, 32'hFFFF_FFFF, "INT_STATUS cleared");

      check_taprf(4, "regs");
      check_status("regs at the end");
    endtask

    task automatic check_irq(logic expected, string what);
      repeat (6)
        @(posedge clk_core);
      if (irq !== expected)
        fail($sformatf("%s: irq %b, expected %b", what, irq, expected));
    endtask

    // Block bookkeeping: one burst at a time, STATUS and DISCARD after each
    task automatic test_block_rules();
      int discards;
      longint dones;
      longint usfs;
      logic [4:0] expected;
      load_case("block_rules");
      power_up(40.0);
      load_registers();
      reg_write(REG_INT_MASK, 32'h0000_0010);
      cadence = 2;
      serial_pacing = 1'b1;
      hold_last = 1'b1;
      read_order = 2;
      for (int i = 0; i < num_bursts; i++) begin
        discards = discard_expected;
        dones = pushed_bursts;
        usfs = usf_queue.size() + usf_count;
        send_burst(i);
        wait_quiet($sformatf("block_rules burst %0d", i));
        expected = 5'd0;
        expected[INT_DISCARD] = (discard_expected != discards);
        expected[INT_BURST_DONE] = (pushed_bursts != dones);
        expected[INT_USF_VALID] = (usf_count != usfs);
        check_status($sformatf("after burst %0d (ts %0d bnum %0d)", i, burst_ts[i], burst_bnum[i]));
        check_interrupts(expected, 5'h1F, $sformatf("after burst %0d (ts %0d bnum %0d)", i, burst_ts[i], burst_bnum[i]));
      end
      if (done_count != num_records || usf_count != num_usf)
        fail($sformatf("block_rules: %0d of %0d bursts and %0d of %0d USF results seen", done_count, num_records,
                       usf_count, num_usf));
    endtask

    // A start that finds both buffers busy, an abandoned burst, a start with ENABLE low
    task automatic test_drop();
      logic [31:0] status;
      load_case("gmsk");
      power_up(40.0);
      load_registers();
      reg_write(REG_INT_MASK, 32'h0000_0008);
      cadence = 1;
      random_gaps = 1'b1;
      status_pacing = 1'b1;
      hold_last = 1'b1;
      read_order = 2;
      send_stray_samples(8);
      for (int i = 0; i < num_bursts; i++) begin
        if (i == 3) begin
          // Burst 2 is equalized while burst 3 waits, so the copy of burst 4 finds no buffer
          if (done_queue.size() != 0)
            done_queue[done_queue.size() - 1].readback = 1'b0;
          hold_last = 1'b0;
          send_burst(3);
          hold_last = 1'b1;
          send_burst(4, SEND_DROPPED, BURST_SAMPLES, 1'b0);
          reg_read(REG_STATUS, status);
          if (!((status[2:1] == 2'd3 && status[4:3] == 2'd2) || (status[2:1] == 2'd2 && status[4:3] == 2'd3)))
            fail($sformatf("drop: buffer states in STATUS %08h are not one equalized and one waiting", status));
          check_interrupts(5'b01000, 5'b11100, "start with both buffers busy");
        end else if (i == 8) begin
          send_burst(9, SEND_NORMAL, 60);
          send_burst(8, SEND_NORMAL, BURST_SAMPLES, 1'b0);
          check_interrupts(5'b01000, 5'b11100, "start during an unfinished burst");
        end else if (i == 12) begin
          wait_engine_idle();
          reg_write(REG_CTRL, ctrl_value & ~32'd1);
          send_burst(12, SEND_IGNORED, BURST_SAMPLES, 1'b0);
          repeat (300)
            @(posedge clk_core);
          reg_read(REG_STATUS, status);
          if (status[4:0] !== 5'd0)
            fail($sformatf("start with CTRL.ENABLE low was not ignored (STATUS %08h)", status));
          check_interrupts(5'b00000, 5'b11100, "start with CTRL.ENABLE low");
          reg_write(REG_CTRL, ctrl_value);
          send_burst(12);
        end else begin
          send_burst(i);
          if (i == 5)
            send_stray_samples(10);
        end
      end
      wait_quiet("drop");
      check_status("drop at the end");
      check_interrupts(5'b00011, 5'h1F, "drop at the end");
    endtask

    // Take-back: late decoder, back-to-back releases, and a release swept across the take-back
    task automatic test_ownership();
      real delta;
      real target;
      int points;
      int first_offset;
      int accepted;
      int ignored;
      int accepted_before;
      load_case("workload");
      power_up(40.0);
      load_registers();
      reg_write(REG_INT_MASK, 32'h0000_0004);
      cadence = 1;
      status_pacing = 1'b1;
      hold_last = 1'b1;
      for (int ts = 0; ts < 4; ts++)
        auto_release[ts] = 1'b0;

      // Releases while nothing is ready
      release_now(4'hF);
      release_now(4'h1);
      release_now(4'h2);
      release_now(4'h4);
      release_now(4'h8);

      // Four blocks held by the decoder
      for (int i = 0; i < 16; i++)
        send_burst(i);
      wait_quiet("ownership blocks");
      check_status("four blocks held");

      // Releases of ts 1 and 3 in consecutive cycles, and a second release of ts 1 that must be ignored
      release_now(4'b0010);
      release_now(4'b1010);
      repeat (30)
        @(posedge clk_fab);
      check_status("after releasing ts 1 and 3");

      // Late decoder: ts 0 is taken back while it is being read
      reg_write(REG_INT_STATUS, 32'h0000_001F);
      hammer_ts = 0;
      send_burst(0);
      wait_quiet("take-back with overrun");
      hammer_ts = -1;
      delta = ready_fall_time[0] - last_sample_time;
      note($sformatf("sb_ready[0] fell %0.1f ns after the last sample of burst 0", delta));
      check_interrupts(5'b00101, 5'h1F, "take-back of an unreleased block");

      // Release swept across the take-back
      if (!$value$plusargs("points=%d", points))
        points = 10;
      first_offset = -(points / 2);
      accepted = 0;
      ignored = 0;
      for (int p = 0; p < points; p++) begin
        send_burst(4);
        send_burst(8);
        send_burst(12);
        wait_quiet("take-back sweep block");
        accepted_before = release_accepted_count[0];
        send_burst(0);
        target = last_sample_time + delta + (first_offset + p) * fab_period;
        if (target > $realtime)
          #(target - $realtime);
        release_now(4'b0001);
        wait_quiet("take-back sweep point");
        if (release_accepted_count[0] != accepted_before)
          accepted++;
        else
          ignored++;
      end
      note($sformatf("release sweep across the take-back: %0d releases came first, %0d came late", accepted, ignored));
      if (accepted == 0 || ignored == 0)
        fail("the release sweep did not cross the take-back");
      check_interrupts({2'b00, (ignored != 0), 2'b01}, 5'b11101, "after the release sweep");

      // Released timeslots start new blocks with no overrun, a held one with an overrun
      send_burst(17);
      send_burst(19);
      send_burst(2);
      wait_quiet("ownership end");
      check_status("ownership at the end");
      check_interrupts(5'b00101, 5'h1F, "ownership at the end");
      ownership_race();
    endtask

    // A release of ts 2 that races the take-back of the block it releases. Bursts 2, 6, 10
    // and 14 are a GMSK block of ts 2, and burst 2 sent again right behind it waits in the
    // capture buffer, so the engine takes it as soon as the block is handed over.
    task automatic ownership_race();
      int points;
      int idle;
      int delay;
      int checked;
      longint work;
      longint engine_start;
      longint ack_cycle [4];
      logic [31:0] status [4];
      string what;
      if (!$value$plusargs("race_points=%d", points))
        points = 10;
      readback_on = 1'b0;
      usf_readback = 1'b0;
      hold_last = 1'b0;
      checked = 0;
      for (int p = 0; p < points; p++) begin
        idle = p % 10;
        delay = 1 + p % 2;
        what = $sformatf("release race, %0d idle cycles, release %0d cycles after sb_ready[2]", idle, delay);
        quick_release[2] = delay - 1;
        wait_quiet(what);
        repeat (idle)
          @(posedge clk_core);
        send_burst(6, SEND_NORMAL, BURST_SAMPLES, 1'b0);
        send_burst(10);
        send_burst(14);
        send_burst(2);

        // The first read is aimed at the cycles just after the release reaches the core
        while (sb_ready[2] !== 1'b1)
          @(posedge clk_fab);
        @(posedge clk_fab);
        for (int r = 0; r < 4; r++) begin
          reg_read(REG_STATUS, status[r]);
          ack_cycle[r] = last_req_core_cycle + longint'($ceil((access_ack_time - last_req_time) / core_period));
        end
        wait_quiet(what);

        // Burst 6 was taken by an idle engine, so it gives the cycles from a start to st_burst_done.
        // Burst 2 starts once the take-back is answered, or at once if none was issued.
        work = burst_done_cycle[6] - burst_start_cycle[6];
        engine_start = burst_done_cycle[2] - work;
        for (int r = 0; r < 4; r++) begin
          if (ack_cycle[r] >= engine_start)
            continue;
          checked++;
          if (status[r][10] !== 1'b1)
            fail($sformatf("%s: STATUS reads %08h, acknowledged %0d cycles before burst 0 started (OWNER of ts 2 clear while the take-back runs)",
                           what, status[r], engine_start - ack_cycle[r]));
        end
        if (verbose)
          note($sformatf("%s: reads acknowledged in cycles %0d and %0d with OWNER %b and %b, burst 0 started in %0d", what,
                         ack_cycle[0], ack_cycle[1], status[0][10], status[1][10], engine_start));
        check_status(what);
      end
      quick_release[2] = -1;
      note($sformatf("release race: %0d STATUS reads before burst 0 started", checked));
      if (checked == 0)
        fail("release race: no STATUS read came before burst 0 started");
      check_interrupts(5'b00011, 5'h1F, "after the release race");
    endtask

    // Each reset alone, with the other side busy
    task automatic test_resets();
      load_case("workload");
      power_up(40.0);
      core_reset_alone();
      wait_quiet("between the two resets");
      assert_resets(1'b1, 1'b1, 40.0);
      for (int ts = 0; ts < 4; ts++)
        auto_release[ts] = 1'b1;
      fab_reset_alone();
      core_reset_in_half();
    endtask

    // Core reset alone: in mid-block, while a block is held, in mid-traffic
    task automatic core_reset_alone();
      logic [31:0] value;
      load_registers();
      cadence = 1;
      status_pacing = 1'b1;
      hold_last = 1'b1;
      auto_release[0] = 1'b0;

      // Block of ts 0 held, bursts 0 and 1 of ts 1 written
      send_burst(0);
      send_burst(4);
      send_burst(8);
      send_burst(12);
      wait_ready(0, "core reset part");
      send_burst(1);
      send_burst(5);

      // Burst 0 of ts 2 being equalized and burst 1 of ts 2 arriving when the reset comes
      hold_last = 1'b0;
      send_burst(2);
      hammer_ts = 0;
      fork
        begin
          repeat (70)
            @(posedge clk_core);
          #(0.3);
          assert_resets(1'b1, 1'b0, 60.0);
          read_check(REG_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "first access after the core reset");
        end
      join_none
      send_burst(6, SEND_NORMAL, BURST_SAMPLES, 1'b0);
      while (core_reset_count == 0 || !pins.rst_core_n)
        @(posedge clk_core);
      repeat (200)
        @(posedge clk_core);
      hammer_ts = -1;
      hold_last = 1'b1;

      // Everything back at its reset value
      wait_quiet("after the core reset");
      read_check(REG_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS after the core reset");
      read_check(REG_INT_STATUS, 32'd0, 32'hFFFF_FFFF, "INT_STATUS after the core reset");
      read_check(REG_LAST_BURST, 32'd0, 32'hFFFF_FFFF, "LAST_BURST after the core reset");
      read_check(REG_RESID_GMSK, 32'd0, 32'hFFFF_FFFF, "RESID_GMSK after the core reset");
      for (int ts = 0; ts < 4; ts++) begin
        read_check(REG_USF_RESULT0 + 8'(ts), 32'd0, 32'hFFFF_FFFF, "USF_RESULT after the core reset");
        read_check(REG_TSC0 + 8'(ts), 32'd0, 32'hFFFF_FFFF, "TSC after the core reset");
      end
      read_check(REG_USF_LEN, USF_LEN_RESET, 32'hFFFF_FFFF, "USF_LEN after the core reset");
      load_registers();

      // The rest of the forgotten ts 1 block is not equalized and flags nothing
      serial_pacing = 1'b1;
      send_burst(9);
      send_burst(13);
      wait_quiet("rest of the forgotten block");
      check_interrupts(5'd0, 5'h1F, "bursts 2 and 3 after the core reset");
      serial_pacing = 1'b0;

      // Full blocks afterwards, ts 0 with no overrun
      auto_release[0] = 1'b1;
      read_order = 2;
      for (int i = 17; i < 32; i += 4)
        send_burst(i);
      for (int i = 16; i < 32; i += 4)
        send_burst(i);
      wait_quiet("core reset part end");
      check_status("core reset part at the end");
      check_interrupts(5'b00011, 5'h1F, "core reset part at the end");
    endtask

    // Fabric reset alone while blocks are held and a burst is being equalized
    task automatic fab_reset_alone();
      logic [31:0] value;
      logic [31:0] rdata;
      bit ok;
      load_registers();
      cadence = 1;
      status_pacing = 1'b1;
      hold_last = 1'b1;
      for (int ts = 0; ts < 4; ts++)
        auto_release[ts] = 1'b0;

      // Blocks of ts 0 and 2 held
      for (int i = 0; i < 16; i += 2)
        send_burst(i);
      wait_quiet("fabric reset part blocks");
      check_status("two blocks held");
      reg_write(REG_TSC0 + 8'd3, 32'h0155_5555);

      // Burst 0 of ts 1 being equalized, a write and reads in progress when the reset comes
      send_burst(1);
      hammer_ts = 0;
      repeat (400)
        @(posedge clk_core);
      fork
        reg_access(1'b1, REG_TSC0 + 8'd3, 32'h02AA_AAAA, rdata, ok);
      join_none
      repeat (3)
        @(posedge clk_fab);
      #(0.41 * fab_period);
      assert_resets(1'b0, 1'b1, 40.0);
      reg_read(REG_TSC0 + 8'd3, value);
      if (value !== 32'h0155_5555 && value !== 32'h02AA_AAAA)
        fail($sformatf("TSC3 reads %08h after a write cut by the fabric reset", value));
      reg_write(REG_TSC0 + 8'd3, tsc_value[3]);
      read_check(REG_TSC0 + 8'd3, {6'd0, tsc_value[3]}, 32'hFFFF_FFFF, "TSC3 after the fabric reset");
      repeat (60)
        @(posedge clk_fab);
      hammer_ts = -1;

      // Buffers back with the core, equalization unaffected
      wait_quiet("after the fabric reset");
      check_status("after the fabric reset");

      // New blocks of ts 0 and 2 take their buffers with no overrun
      for (int ts = 0; ts < 4; ts++)
        auto_release[ts] = 1'b1;
      for (int i = 16; i < 32; i += 4)
        send_burst(i);
      send_burst(18);
      wait_quiet("fabric reset part end");
      check_status("fabric reset part at the end");
      check_interrupts(5'b00011, 5'h1F, "fabric reset part at the end");
    endtask

    // Core resets in mid-half. A trellis that a core reset failed to stop would step on in every
    // TAPRF read, which runs the gated clock for seven core cycles, and would only show at the ports
    // if its half ended just as the next burst started its backward half and cut that half short.
    // So we measure a whole burst, derive the range of read counts that can put the end there, and
    // try every count in it. The reset moves one cycle earlier each try, so the stray end moves by
    // six cycles a try even for a trellis that goes on from where the reset found it.
    task automatic core_reset_in_half();
      int idx;
      int entry;
      int cycles_per_read;
      int first;
      int last;
      longint busy;
      longint seen;
      longint missed;
      longint whole;
      longint estimate_low;
      longint estimate_high;
      longint half_low;
      longint half_high;
      longint done_before;
      longint settle;
      longint place;
      logic [31:0] value;

      // A GMSK burst 0 and a tap file entry whose backward value is not its forward value
      idx = -1;
      for (int i = 0; i < num_bursts && idx < 0; i++)
        if (burst_bnum[i] == 0 && burst_record[i] >= 0 && !record_word(burst_record[i], 0)[4])
          idx = i;
      entry = -1;
      for (int e = 0; e < 32 && idx >= 0 && entry < 0; e++)
        if (backward_tap_entry(idx, e) != forward_tap_entry(idx, 1'b0, e) && backward_tap_entry(idx, e) != 20'd0)
          entry = e;
      if (entry < 0) begin
        fail("core reset in mid-half: the case has no GMSK burst 0 with a usable tap file entry");
        return;
      end
      if (!$value$plusargs("taprf_cycles=%d", cycles_per_read))
        cycles_per_read = 7;
      cadence = 1;
      status_pacing = 1'b1;

      // One whole burst: estimate and half lengths in core cycles
      if (regs_lost)
        load_registers();
      hold_last = 1'b0;
      done_before = done_count;
      send_burst(idx);
      busy = core_cycle;
      wait_backward_taps(idx, entry, busy, "measured burst", seen, missed);
      while (done_count == done_before)
        @(posedge clk_core);
      whole = last_done_cycle - busy;
      estimate_low = missed - busy;
      estimate_high = seen - busy;
      half_high = (whole - estimate_low) / 2;
      half_low = (whole - 2 * estimate_high) / 2;
      settle = estimate_high / 2;
      place = settle + 3 * (estimate_high - estimate_low) + 40;
      first = int'((half_low - place - estimate_high) / cycles_per_read) - 1;
      last = int'((half_high - estimate_low + cycles_per_read - 1) / cycles_per_read) + 1;
      if (first < 0)
        first = 0;
      note($sformatf("core reset in mid-half: burst %0d takes %0d cycles, its estimate %0d to %0d, so %0d to %0d TAPRF reads",
                     idx, whole, estimate_low, estimate_high, first, last));
      wait_quiet("measured burst");

      // Each burst is reset in its backward half, one core cycle earlier each time, and the next
      // burst must keep its backward taps
      for (int reads = first; reads <= last + 1; reads++) begin
        if (regs_lost) begin
          reg_write(REG_CTRL, ctrl_value);
          reg_write(REG_TSC0 + 8'(burst_ts[idx]), {6'd0, tsc_value[burst_ts[idx]]});
        end
        hold_last = 1'b0;
        send_burst(idx);
        busy = core_cycle;
        wait_backward_taps(idx, entry, busy, $sformatf("burst after %0d TAPRF reads", reads - 1), seen, missed);
        repeat (settle)
          @(posedge clk_core);
        read_check(REG_TAPRF0 + 8'(entry), {12'd0, backward_tap_entry(idx, entry)}, 32'hFFFF_FFFF,
                   $sformatf("backward taps %0d cycles into the half after %0d TAPRF reads", core_cycle - seen,
                             reads - 1));
        if (reads > last)
          break;
        repeat ((last - reads + 1) % 40)
          @(posedge clk_core);
        #(0.3);
        assert_resets(1'b1, 1'b0, min_reset_ns);
        for (int i = 0; i < reads; i++)
          read_check(REG_TAPRF0 + 8'(i % 32), 32'd0, 32'hFFFF_FFFF,
                     $sformatf("TAPRF read %0d of %0d after a core reset in mid-half", i, reads));
      end
      wait_quiet("last burst after a core reset in mid-half");

      // The same burst again: the residuals of the first must hold through the estimate of the
      // second, and the second gives the same values
      send_burst(idx);
      busy = core_cycle;
      forever begin
        read_check(REG_RESID_8PSK, record_word(burst_record[idx], 2), 32'hFFFF_FFFF,
                   $sformatf("RESID_8PSK %0d cycles after the last sample of a repeated burst", core_cycle - busy));
        read_check(REG_RESID_GMSK, record_word(burst_record[idx], 1), 32'hFFFF_FFFF,
                   $sformatf("RESID_GMSK %0d cycles after the last sample of a repeated burst", core_cycle - busy));
        reg_read(REG_TAPRF0 + 8'(entry), value);
        if (value === {12'd0, backward_tap_entry(idx, entry)} || core_cycle - busy > 4 * estimate_high)
          break;
      end
      wait_quiet("repeated burst");
      hold_last = 1'b1;

      // A full block afterwards
      load_registers();
      for (int i = 0; i < 16; i += 4)
        send_burst(i);
      wait_quiet("block after the core resets in mid-half");
      check_status("after the core resets in mid-half");
    endtask

    // GMSK backward taps are the forward taps reversed, so entry b holds forward entry b with its
    // five bits in reverse order
    function automatic logic [19:0] backward_tap_entry(int idx, int entry);
      int reversed;
      reversed = 0;
      for (int k = 0; k < 5; k++)
        reversed |= ((entry >> k) & 1) << (4 - k);
      return forward_tap_entry(idx, 1'b0, reversed);
    endfunction

    // Polls one TAPRF entry until it holds the backward value of the burst. A change to the
    // forward value means that the backward half has already ended.
    task automatic wait_backward_taps(input int idx, input int entry, input longint start, input string what,
                                      output longint seen, output longint missed);
      logic [31:0] value;
      logic [31:0] previous;
      logic [19:0] backward;
      logic [19:0] forward;
      longint issued;
      backward = backward_tap_entry(idx, entry);
      forward = forward_tap_entry(idx, 1'b0, entry);
      missed = start;
      previous = 32'hFFFF_FFFF;
      forever begin
        issued = core_cycle;
        reg_read(REG_TAPRF0 + 8'(entry), value);
        if (value === {12'd0, backward}) begin
          seen = core_cycle;
          return;
        end
        if (value === {12'd0, forward} && previous !== 32'hFFFF_FFFF && previous !== value) begin
          fail($sformatf("%s: TAPRF%0d holds the forward taps before the backward half was seen", what, entry));
          seen = core_cycle;
          return;
        end
        missed = issued;
        previous = value;
        if (core_cycle - start > 20000) begin
          fail($sformatf("%s: TAPRF%0d never held the backward taps", what, entry));
          seen = core_cycle;
          return;
        end
      end
    endtask

    // Shortest resets from a random start, alone and together, each followed by an access
    task automatic test_reset_min();
      load_case("workload");
      #(1.7);
      reset_then_access(1'b1, 1'b1, 1'b1);
      for (int round = 0; round < 4; round++) begin
        reset_then_access(1'b1, 1'b0);
        reset_then_access(1'b0, 1'b1);
        reset_then_access(1'b1, 1'b1);
        repeat ($urandom_range(1, 5))
          @(posedge clk_core);
        #($urandom_range(0, 9000) / 1000.0);
      end

      // One block through, with both resets of the shortest length behind it
      load_registers();
      cadence = 1;
      status_pacing = 1'b1;
      for (int i = 0; i < 16; i += 4)
        send_burst(i);
      wait_quiet("reset_min block");
      check_status("reset_min at the end");
    endtask

    // Shortest resets swept over every cycle of a register transfer and of a release
    task automatic test_reset_xfer();
      int span;
      int points;
      load_case("workload");
      #(1.7);
      reset_then_access(1'b1, 1'b1, 1'b1);

      // Transfer length with no reset
      reg_write(REG_TSC0 + 8'd1, 32'd0);
      span = last_access_cycles;
      note($sformatf("a register write takes %0d fabric cycles from reg_req to reg_ack low", span));
      for (int kind = 0; kind < 3; kind++)
        for (int write = 1; write >= 0; write--)
          for (int s = 0; s <= span + 1; s++)
            transfer_point(kind, write[0], s);

      // Release points
      if (!$value$plusargs("release_points=%d", points))
        points = 10;
      load_registers();
      cadence = 1;
      status_pacing = 1'b1;
      hold_last = 1'b1;
      auto_release[0] = 1'b0;
      for (int kind = 0; kind < 2; kind++)
        for (int s = -1; s < points - 1; s++)
          release_point(kind, s);

      // No release left over from the sweep: a held block still gives an overrun
      if (regs_lost)
        load_registers();
      for (int i = 0; i < 16; i += 4)
        send_burst(i);
      wait_quiet("reset_xfer final block");
      check_status("reset_xfer final block");
      send_burst(0);
      wait_quiet("reset_xfer end");
      check_status("reset_xfer at the end");
    endtask

    task automatic reset_then_access(bit core, bit fab, bit power_up = 1'b0);
      fork
        assert_resets(core, fab, min_reset_ns, power_up);
      join_none
      #(0.01);
      first_access_after_reset(core, fab);
    endtask

    // A write and a read-back in the first cycle after the pins rise, and a soft-bit read there too
    task automatic first_access_after_reset(bit core, bit fab);
      logic [31:0] pattern;
      while (!pins.rst_core_n || !pins.rst_fab_n) begin
        if (!pins.rst_fab_n) begin
          force_read = 1'b1;
          force_read_ts = 2'($urandom);
          force_read_addr = 8'($urandom_range(0, 231));
        end
        #(0.1);
      end
      if (!fab) begin
        force_read = 1'b1;
        force_read_ts = 2'($urandom);
        force_read_addr = 8'($urandom_range(0, 231));
      end
      pattern = 32'h0300_0000 | 32'($urandom_range(0, 32'h00FF_FFFF));
      reg_write(REG_TSC0 + 8'd2, pattern);
      read_check(REG_TSC0 + 8'd2, pattern, 32'hFFFF_FFFF, $sformatf("first access after a reset (core %b fabric %b)",
                                                                   core, fab));
      read_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a reset");
    endtask

    // Reset of one kind (0 core, 1 fabric, 2 both) starting s cycles into a transfer of TSC1
    task automatic transfer_point(int kind, bit write, int s);
      logic [31:0] prior;
      logic [31:0] value;
      logic [31:0] after_value;
      logic [31:0] rdata;
      logic [31:0] final_value;
      real fall;
      bit ok;
      bit finished;
      bit early;
      bit acked;
      real ack_time;
      string what;
      what = $sformatf("%s reset %0d cycles into a %s", kind == 0 ? "core" : kind == 1 ? "fabric" : "both",
                       s, write ? "write" : "read");
      prior = 32'h0123_4567 ^ (32'(s) << 12) ^ (32'(kind) << 20);
      value = 32'h02AB_CDEF ^ (32'(s) << 4) ^ 32'(kind);
      prior &= 32'h03FF_FFFF;
      value &= 32'h03FF_FFFF;
      reg_write(REG_TSC0 + 8'd1, prior);
      finished = 1'b0;
      access_acked = 1'b0;
      @(posedge clk_fab);
      fork
        begin
          reg_access(write, REG_TSC0 + 8'd1, value, rdata, ok);
          finished = 1'b1;
        end
      join_none
      @(posedge clk_fab);
      repeat (s)
        @(posedge clk_fab);
      #(0.63 * fab_period);
      fall = $realtime;
      assert_resets(kind != 1, kind != 0, min_reset_ns);
      while (!finished)
        @(posedge clk_fab);
      acked = access_acked;
      ack_time = access_ack_time;
      if (verbose)
        note($sformatf("%s: acknowledged %b, %0.1f ns after the reset fell", what, acked, ack_time - fall));

      // Early means the acknowledge was seen no later than the first edge after the reset fell
      early = acked && ack_time < fall + fab_period;
      reg_read(REG_TSC0 + 8'd1, after_value);
      case (kind)
        0: begin
          if (!acked)
            fail({what, ": the transfer was never acknowledged"});
          if (write && after_value !== (early ? 32'd0 : value))
            fail($sformatf("%s: TSC1 reads %08h afterwards, expected %08h", what, after_value, early ? 32'd0 : value));
          if (!write && rdata !== (early ? prior : 32'd0))
            fail($sformatf("%s: read returned %08h, expected %08h", what, rdata, early ? prior : 32'd0));
        end
        1: begin
          if (acked && ack_time > fall)
            fail({what, ": acknowledged after the fabric reset"});
          if (write && acked && after_value !== value)
            fail($sformatf("%s: acknowledged write not performed (TSC1 %08h)", what, after_value));
          if (write && after_value !== value && after_value !== prior)
            fail($sformatf("%s: TSC1 reads %08h, neither the old nor the new value", what, after_value));
          if (!write && acked && rdata !== prior)
            fail($sformatf("%s: read returned %08h, expected %08h", what, rdata, prior));
        end
        default: begin
          if (acked && ack_time > fall)
            fail({what, ": acknowledged after the reset"});
          if (after_value !== 32'd0)
            fail($sformatf("%s: TSC1 reads %08h after both resets", what, after_value));
          if (!write && acked && rdata !== prior)
            fail($sformatf("%s: read returned %08h, expected %08h", what, rdata, prior));
        end
      endcase

      // Performed at most once: a later write must stick
      final_value = value ^ 32'h0000_FFFF;
      reg_write(REG_TSC0 + 8'd1, final_value);
      read_check(REG_TSC0 + 8'd1, final_value, 32'hFFFF_FFFF, {what, ", next write"});
      repeat (30)
        @(posedge clk_fab);
      read_check(REG_TSC0 + 8'd1, final_value, 32'hFFFF_FFFF, {what, ", next write later"});
    endtask

    // Reset of one kind (0 core, 1 fabric) at s cycles after a release of a held block
    task automatic release_point(int kind, int s);
      real edge_time;
      real target;
      string what;
      what = $sformatf("%s reset %0d cycles after a release", kind == 0 ? "core" : "fabric", s);
      if (regs_lost)
        load_registers();
      for (int i = 0; i < 16; i += 4)
        send_burst(i);
      wait_quiet({what, ", block"});
      check_status({what, ", block held"});
      @(posedge clk_fab);
      release_pending[0] = 1'b1;
      edge_time = $realtime + fab_period;
      target = edge_time + s * fab_period + ((s < 0) ? 0.7 : 0.37) * fab_period;
      #(target - $realtime);
      assert_resets(kind == 0, kind == 1, min_reset_ns);
      if (verbose)
        note($sformatf("%s: release accepted %0d times so far", what, release_accepted_count[0]));
      repeat (8)
        @(posedge clk_fab);
      wait_quiet(what);
      check_status(what);
    endtask

    // Back-to-back bursts at the fastest cadence
    task automatic test_workload();
      if (!$value$plusargs("cadence=%d", cadence))
        cadence = WORKLOAD_CADENCE;
      load_case("workload");
      power_up(40.0);
      load_registers();
      readback_on = 1'b0;
      hold_last = 1'b0;
      status_pacing = 1'b0;
      reg_write(REG_INT_MASK, 32'h0000_0018);
      irq_rise_checked = 1'b1;
      for (int i = 0; i < num_bursts; i++)
        send_burst(i);
      wait_quiet("workload");
      $display("FIGURE burst_cycles %0d", max_latency);
      note($sformatf("cadence %0d cycles a sample, the worst burst needs %0d or more", cadence, (max_latency + 155) / 156 + 1));
      if (max_latency > BURST_CYCLE_LIMIT)
        fail($sformatf("worst burst takes %0d cycles from its last sample to st_burst_done, the limit is %0d",
                       max_latency, BURST_CYCLE_LIMIT));
      check_status("workload at the end");
      check_interrupts(5'b00011, 5'h1F, "workload at the end");
      check_taprf(num_bursts - 1, "workload");
      if (done_count != num_records || usf_count != num_usf)
        fail($sformatf("workload: %0d of %0d bursts and %0d of %0d USF results seen", done_count, num_records,
                       usf_count, num_usf));
    endtask

  endclass

  testbench bench = new(pins);

  // The fabric clock starts 1.41421 ns late so that the two edge trains never line up. Each
  // counter steps before its falling edge, so that whatever wakes on that edge sees the new value.
  initial begin : core_clock
    real high_ns;
    real plus_value;
    if ($value$plusargs("period_ns=%f", plus_value))
      core_period = plus_value;
    high_ns = $floor(core_period * 500.0) / 1000.0;
    #(core_period - high_ns);
    forever begin
      clk_core = 1'b1;
      #(high_ns);
      core_cycle = core_cycle + 1;
      clk_core = 1'b0;
      #(core_period - high_ns);
    end
  end

  initial begin : fab_clock
    real high_ns;
    real plus_value;
    if ($value$plusargs("fab_period_ns=%f", plus_value))
      fab_period = plus_value;
    high_ns = $floor(fab_period * 500.0) / 1000.0;
    #(1.41421);
    forever begin
      clk_fab = 1'b1;
      #(high_ns);
      fab_cycle = fab_cycle + 1;
      clk_fab = 1'b0;
      #(fab_period - high_ns);
    end
  end

  initial begin : watchdog
    real plus_value;
    if ($value$plusargs("watchdog_us=%f", plus_value))
      watchdog_ns = plus_value * 1000.0;
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns && !run_finished) begin
        run_finished = 1'b1;
        $display("ERROR at %0.3f ns: watchdog expired in test %s", $realtime, test_name);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  always @(posedge clk_core) begin
    if (checks_on && !run_finished)
      bench.core_monitor();
  end

  always @(posedge clk_fab) begin
    if (checks_on && !run_finished)
      bench.reg_monitor();
  end

  initial begin : readback_worker
    job_t job;
    forever begin
      @(posedge clk_fab);
      if (job_queue.size() != 0) begin
        job = job_queue.pop_front();
        job_active = 1'b1;
        bench.run_job(job);
        job_active = 1'b0;
      end
    end
  end

  // INT_STATUS clears at a random pace, for the event-wins rule
  initial begin : int_hammer
    logic [31:0] rdata;
    bit ok;
    forever begin
      @(posedge clk_fab);
      if (hammer_on && pins.rst_fab_n && pins.rst_core_n) begin
        bench.reg_access(1'b1, REG_INT_STATUS, 32'h0000_001F, rdata, ok);
        repeat ($urandom_range(0, 3))
          @(posedge clk_fab);
      end
    end
  end

  always @(posedge clk_fab) begin
    if (checks_on && !run_finished)
      bench.soft_bit_monitor();
  end

  always @(negedge clk_fab)
    bench.decoder_step();

  initial begin : main
    for (int ts = 0; ts < 4; ts++) begin
      handover_pending[ts] = 1'b0;
      held[ts] = 1'b0;
      takeback_window[ts] = 1'b0;
      taken_unreleased[ts] = 1'b0;
      ready_fall_time[ts] = -1.0e9;
      release_accepted_count[ts] = 0;
      block_read_done[ts] = 1'b0;
      tsc_value[ts] = 26'd0;
      for (int b = 0; b < 4; b++) begin
        handover_block[ts][b] = -1;
        held_block[ts][b] = -1;
        current_block[ts][b] = -1;
      end
    end
    for (int i = 0; i < 8; i++) begin
      history_req[i] = 1'b0;
      history_ts[i] = 2'd0;
      history_addr[i] = 8'd0;
      history_data[i] = 32'd0;
      history_ready[i] = 1'b0;
      history_time[i] = -1.0e9;
    end
    bench.model_clear();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "gmsk";
    void'($value$plusargs("cadence=%d", cadence));
    void'($value$plusargs("error_limit=%d", error_limit));
    verbose = $test$plusargs("verbose");
    min_reset_ns = 2.0 * ((core_period > fab_period) ? core_period : fab_period) + 0.1;
    if (min_reset_ns < 19.3)
      min_reset_ns = 19.3;
    bench.note($sformatf("test %s, clk_core %0.3f ns, clk_fab %0.3f ns", test_name, core_period, fab_period));
    case (test_name)
      "gmsk", "8psk":
        bench.test_case_run(test_name);
      "channels": begin
        bench.test_case_run("channels");
        bench.test_case_run("mapping");
        bench.test_case_run("late_paths");
      end
      "regs":
        bench.test_registers();
      "block_rules":
        bench.test_block_rules();
      "drop":
        bench.test_drop();
      "ownership":
        bench.test_ownership();
      "resets":
        bench.test_resets();
      "reset_min":
        bench.test_reset_min();
      "reset_xfer":
        bench.test_reset_xfer();
      "workload":
        bench.test_workload();
      default:
        bench.fail($sformatf("unknown test %s", test_name));
    endcase
    bench.finish_run();
  end

endmodule
