`timescale 1ns/1ps
// USF correlator of the 512-word derivative against the base one, case by case
module usf_delay_tb;
  logic clk = 0;
  logic clk_b = 0;
  logic rst_n = 0;
  always #3.6055 clk = ~clk;
  always #4.8075 clk_b = ~clk_b;

  logic [10:0] table_pos [64];
  logic [7:0]  table_cw [64];
  logic start = 0;
  logic [1:0] ts;
  logic family;
  logic [3:0] mods;
  logic [5:0] usf_len;

  // Base correlator
  logic [5:0]  index_base;
  logic        read_base;
  logic [7:0]  address_base;
  logic [31:0] data_base;
  logic        done_b;
  logic [2:0]  usf_b;
  logic [11:0] margin_b;

  // Derivative's correlator
  logic [5:0]  index_pair;
  logic        read_pair;
  logic [7:0]  address_pair;
  logic [31:0] data_pair;
  logic        done_p;
  logic [2:0]  usf_p;
  logic [11:0] margin_p;

  // Loading of both stores
  logic        load_en = 0;
  logic        load_b = 0;
  logic [8:0]  load_addr;
  logic [31:0] load_data;
  logic [31:0] unused_b;
  logic [31:0] unused_p;

  usf_corr_base u_base (.clk(clk), .rst_n(rst_n), .test_en(1'b0), .start(start), .ts(ts), .family(family), .mods(mods),
    .usf_len(usf_len), .tbl_index(index_base), .tbl_pos(table_pos[index_base]), .tbl_cw_bits(table_cw[index_base]), .rd_en(read_base),
    .rd_addr(address_base), .rd_data(data_base), .done(done_b), .usf(usf_b), .margin(margin_b));
  usf_corr_pair u_pair (.clk(clk), .rst_n(rst_n), .test_en(1'b0), .start(start), .ts(ts), .family(family), .mods(mods),
    .usf_len(usf_len), .tbl_index(index_pair), .tbl_pos(table_pos[index_pair]), .tbl_cw_bits(table_cw[index_pair]), .rd_en(read_pair),
    .rd_addr(address_pair), .rd_data(data_pair), .done(done_p), .usf(usf_p), .margin(margin_p));

  softbit_buf u_buf (.clk_a(clk), .test_en(1'b0), .a_en(load_b | read_base), .a_we(load_b), .a_addr(load_b ? load_addr[7:0] : address_base),
    .a_wdata(load_data), .a_mask(32'hFFFF_FFFF), .a_rdata(data_base), .clk_b(clk_b), .b_en(1'b0), .b_addr(8'd0), .b_rdata(unused_b));
  softbit_pair u_pair_mem (.clk_a(clk), .test_en(1'b0), .a_en(load_en | read_pair), .a_we(load_en),
    .a_addr(load_en ? load_addr : {ts[0], address_pair}),
    .a_wdata(load_data), .a_mask(32'hFFFF_FFFF), .a_rdata(data_pair), .clk_b(clk_b), .b_en(1'b0), .b_addr(9'd0), .b_rdata(unused_p));

  longint cycle = 0;
  longint done_b_cycle;
  longint done_p_cycle;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (done_b) done_b_cycle <= cycle;
    if (done_p) done_p_cycle <= cycle;
  end

  int errors = 0;
  int runs = 0;
  initial begin
    int lens [$];
    for (int l = 0; l <= 40; l++) lens.push_back(l);
    lens.push_back(63);
    repeat (3) @(posedge clk);
    rst_n = 1;
    foreach (lens[k]) begin
      for (int rep = 0; rep < 6; rep++) begin
        ts = 2'($urandom);
        family = 1'($urandom);
        mods = 4'($urandom);
        usf_len = 6'(lens[k]);
        for (int i = 0; i < 64; i++) begin
          table_pos[i] = {2'($urandom), 9'($urandom_range(0, 347))};
          table_cw[i] = 8'($urandom);
        end
        for (int w = 0; w < 512; w++) begin
          @(negedge clk);
          load_en = 1; load_addr = 9'(w);
          load_data = (w[8] == ts[0]) ? {2'b00, 30'(w * 32'h9E37_79B9 ^ (runs * 7919))} : 32'h2AAA_AAAA;
        end
        load_en = 0;
        for (int w = 0; w < 256; w++) begin
          @(negedge clk);
          load_b = 1; load_addr = {ts[0], 8'(w)};
          load_data = {2'b00, 30'(int'(load_addr) * 32'h9E37_79B9 ^ (runs * 7919))};
        end
        @(negedge clk); load_b = 0;
        @(negedge clk); load_en = 0;
        @(negedge clk); start = 1; @(negedge clk); start = 0;
        wait (done_b_cycle > 0 && done_p_cycle > 0 && u_base.state == 0 && u_pair.state == 0 && cycle > done_b_cycle + 2 && cycle > done_p_cycle + 2);
        @(negedge clk);
        if (usf_b !== usf_p || margin_b !== margin_p || (done_p_cycle - done_b_cycle) != ((lens[k] > 36) ? 36 : lens[k])) begin
          errors++;
          $display("MISMATCH len %0d ts %0d fam %0d mods %b: base usf %0d margin %0d, pair usf %0d margin %0d, done delta %0d",
                   lens[k], ts, family, mods, usf_b, margin_b, usf_p, margin_p, done_p_cycle - done_b_cycle);
        end else if (rep == 0)
          $display("ok len %0d: usf %0d margin %0d, done %0d cycles later", lens[k], usf_p, margin_p, done_p_cycle - done_b_cycle);
        done_b_cycle = 0; done_p_cycle = 0;
        runs++;
      end
    end
    $display("USF DELAY %s: %0d runs, %0d mismatches", errors ? "FAIL" : "PASS", runs, errors);
    $finish;
  end
endmodule
