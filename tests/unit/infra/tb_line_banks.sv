// Line bank test
`timescale 1ps / 1ps

module tb_line_banks;

  localparam int PERIOD = 1111;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic wr_en = 1'b0;
  logic [10:0] wr_addr = 11'd0;
  logic [127:0] wr_data = 128'd0;
  logic [1:0] rd_req = 2'b00;
  logic [10:0] rd_addr[2] = '{11'd0, 11'd0};
  wire [1:0] rd_gnt;
  wire [127:0] rd_data[2];
  wire [1:0] rd_valid;

  always #(PERIOD / 2) clk = !clk;

  line_banks dut (
    .clk(clk), .rst_n(rst_n),
    .wr_en(wr_en), .wr_addr(wr_addr), .wr_data(wr_data),
    .rd_req0(rd_req[0]), .rd_addr0(rd_addr[0]), .rd_gnt0(rd_gnt[0]), .rd_data0(rd_data[0]), .rd_valid0(rd_valid[0]),
    .rd_req1(rd_req[1]), .rd_addr1(rd_addr[1]), .rd_gnt1(rd_gnt[1]), .rd_data1(rd_data[1]), .rd_valid1(rd_valid[1])
  );

  int errors = 0;
  logic [127:0] memory[2048];
  logic [127:0] expected[2][$];
  int grant_cycle[2][$];
  int cycle = 0;
  int reads = 0;
  int reader_conflicts = 0;
  int write_conflicts = 0;
  int wins[2] = '{0, 0};

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
  endtask

  // check grants and read data
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      for (int r = 0; r < 2; r++) begin
        if (rd_gnt[r] && !rd_req[r]) fail("grant without a request");
        if (rd_gnt[r] && wr_en && wr_addr[2:0] == rd_addr[r][2:0]) fail("read granted on the bank being written");
        if (rd_req[r] && !rd_gnt[r] && !(wr_en && wr_addr[2:0] == rd_addr[r][2:0]) &&
            !(rd_req[1 - r] && rd_gnt[1 - r] && rd_addr[1 - r][2:0] == rd_addr[r][2:0])) begin
          fail("read refused without a reason");
        end
        if (rd_valid[r]) begin
          int issued;
          logic [127:0] want;
          if (expected[r].size() == 0) begin
            fail("read data without a grant");
          end
          else begin
            want = expected[r].pop_front();
            issued = grant_cycle[r].pop_front();
            if (rd_data[r] !== want) fail($sformatf("reader %0d got %h, expected %h", r, rd_data[r], want));
            if (cycle - issued != 2) fail($sformatf("reader %0d data %0d cycles after the grant", r, cycle - issued));
            reads++;
          end
        end
        if (rd_gnt[r]) begin
          expected[r].push_back(memory[rd_addr[r]]);
          grant_cycle[r].push_back(cycle);
        end
      end
      if (rd_gnt[0] && rd_gnt[1] && rd_addr[0][2:0] == rd_addr[1][2:0]) fail("both readers granted one bank");
      if (rd_req[0] && rd_req[1] && rd_addr[0][2:0] == rd_addr[1][2:0] && !(wr_en && wr_addr[2:0] == rd_addr[0][2:0])) begin
        reader_conflicts++;
        wins[rd_gnt[1]]++;
      end
      if (wr_en && ((rd_req[0] && wr_addr[2:0] == rd_addr[0][2:0]) || (rd_req[1] && wr_addr[2:0] == rd_addr[1][2:0]))) begin
        write_conflicts++;
      end
      if (wr_en) begin
        memory[wr_addr] = wr_data;
      end
    end
  end

  // one cycle of stimulus, readers keep a refused request
  task automatic step(input bit do_write, input logic [10:0] write_address, input bit [1:0] want_read, input logic [10:0] read_address0, input logic [10:0] read_address1);
    @(negedge clk);
    wr_en = do_write;
    wr_addr = write_address;
    wr_data = {$urandom, $urandom, $urandom, $urandom};
    if (!rd_req[0] || rd_gnt_seen[0]) begin
      rd_req[0] = want_read[0];
      rd_addr[0] = {1'b0, read_address0[9:0]};
    end
    if (!rd_req[1] || rd_gnt_seen[1]) begin
      rd_req[1] = want_read[1];
      rd_addr[1] = {1'b1, read_address1[9:0]};
    end
    @(posedge clk);
    rd_gnt_seen = rd_gnt;
  endtask

  logic [1:0] rd_gnt_seen = 2'b00;
  int i;
  int streak_wins[2];

  initial begin
    $display("banks: reset");
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    $display("banks: fill every word");
    for (i = 0; i < 2048; i++) begin
      step(1'b1, i[10:0], 2'b00, 11'd0, 11'd0);
    end

    $display("banks: readers on one bank for 20 cycles");
    streak_wins = '{wins[0], wins[1]};
    for (i = 0; i < 20; i++) begin
      step(1'b0, 11'd0, 2'b11, {i[6:0], 3'd5}, {i[6:0], 3'd5});
    end
    if (wins[0] - streak_wins[0] < 9 || wins[1] - streak_wins[1] < 9) begin
      fail($sformatf("unfair split of a conflict streak: %0d and %0d", wins[0] - streak_wins[0], wins[1] - streak_wins[1]));
    end

    $display("banks: write and both readers on one bank");
    for (i = 0; i < 10; i++) begin
      step(1'b1, {i[7:0], 3'd2}, 2'b11, {i[6:0], 3'd2}, {i[6:0], 3'd2});
    end
    step(1'b0, 11'd0, 2'b00, 11'd0, 11'd0);

    $display("banks: sequential rows on both readers against the writer");
    for (i = 0; i < 3000; i++) begin
      step(1'b1, 11'(i * 3), 2'b11, 11'(i), 11'(i + 5));
    end

    $display("banks: random traffic");
    for (i = 0; i < 20000; i++) begin
      step($urandom_range(1, 0), 11'($urandom), 2'($urandom), 11'($urandom), 11'($urandom));
    end
    repeat (4) step(1'b0, 11'd0, 2'b00, 11'd0, 11'd0);

    $display("banks: %0d reads, %0d reader conflicts (won %0d and %0d), %0d write conflicts", reads, reader_conflicts, wins[0], wins[1], write_conflicts);
    if (expected[0].size() != 0 || expected[1].size() != 0) fail("granted reads without data");
    if (reader_conflicts == 0 || write_conflicts == 0) fail("conflicts not exercised");
    if (errors != 0) begin
      $fatal(1, "banks: FAIL with %0d errors", errors);
    end
    $display("banks: PASS");
    $finish;
  end

endmodule
