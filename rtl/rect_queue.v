// Rectangle descriptor queues
module rect_queue (
  input clk,
  input rst_n,
  input push_valid,
  input push_link,
  input [63:0] push_desc,
  output [1:0] full,
  output [6:0] level0,
  output [6:0] level1,
  output [1:0] head_valid,
  input pop_req,
  input pop_link,
  output desc_valid,
  output desc_link,
  output [63:0] desc
);

  reg [6:0] level_count0;
  reg [6:0] level_count1;
  reg [5:0] write_pointer0;
  reg [5:0] write_pointer1;
  reg [5:0] read_pointer0;
  reg [5:0] read_pointer1;
  reg [1:0] pop_busy;
  reg pending;
  reg pending_link;
  reg [63:0] pending_desc;
  reg read_active;
  reg read_link;
  reg output_valid;
  reg output_link;
  reg [63:0] output_desc;

  wire push_take;
  wire push0;
  wire push1;
  wire pop0;
  wire pop1;
  wire write0;
  wire write1;
  wire [6:0] memory_addr;
  wire [63:0] memory_data;

  // accept pushes while there is room
  assign push_take = push_valid & !full[push_link];
  assign push0 = push_take & !push_link;
  assign push1 = push_take & push_link;
  assign pop0 = pop_req & !pop_link;
  assign pop1 = pop_req & pop_link;

  // The held push goes to the macro in the next cycle. head_valid is low
  // meanwhile, so no pop can take that cycle and the write never waits longer.
  assign write0 = pending & !pending_link;
  assign write1 = pending & pending_link;

  // macro port
  assign memory_addr = pending ? {pending_link, (pending_link ? write_pointer1 : write_pointer0)} : {pop_link, (pop_link ? read_pointer1 : read_pointer0)};

  sram_128x64 u_memory (
    .clk(clk),
    .ce(pop_req | pending),
    .we(pending),
    .addr(memory_addr),
    .wdata(pending_desc),
    .rdata(memory_data)
  );

  // hold the push for one cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_link <= 1'b0;
    end
    else begin
      pending <= push_take;
      if (push_take) begin
        pending_link <= push_link;
      end
    end
  end

  always @(posedge clk) begin
    if (push_take) begin
      pending_desc <= push_desc;
    end
  end

  // count entries and move pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      level_count0 <= 7'd0;
      level_count1 <= 7'd0;
      write_pointer0 <= 6'd0;
      write_pointer1 <= 6'd0;
      read_pointer0 <= 6'd0;
      read_pointer1 <= 6'd0;
    end
    else begin
      if (push0 != pop0) begin
        level_count0 <= push0 ? level_count0 + 7'd1 : level_count0 - 7'd1;
      end
      if (push1 != pop1) begin
        level_count1 <= push1 ? level_count1 + 7'd1 : level_count1 - 7'd1;
      end
      if (write0) begin
        write_pointer0 <= write_pointer0 + 6'd1;
      end
      if (write1) begin
        write_pointer1 <= write_pointer1 + 6'd1;
      end
      if (pop0) begin
        read_pointer0 <= read_pointer0 + 6'd1;
      end
      if (pop1) begin
        read_pointer1 <= read_pointer1 + 6'd1;
      end
    end
  end

  // block a link from its pop until the descriptor is out
  always @(posedge clk) begin
    if (!rst_n) begin
      pop_busy <= 2'b00;
    end
    else begin
      if (pop0) begin
        pop_busy[0] <= 1'b1;
      end
      else if (output_valid & !output_link) begin
        pop_busy[0] <= 1'b0;
      end
      if (pop1) begin
        pop_busy[1] <= 1'b1;
      end
      else if (output_valid & output_link) begin
        pop_busy[1] <= 1'b0;
      end
    end
  end

  // register the macro output in its only valid cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_link <= 1'b0;
      output_valid <= 1'b0;
      output_link <= 1'b0;
    end
    else begin
      read_active <= pop_req;
      read_link <= pop_link;
      output_valid <= read_active;
      output_link <= read_link;
    end
  end

  always @(posedge clk) begin
    if (read_active) begin
      output_desc <= memory_data;
    end
  end

  assign full = {level_count1[6], level_count0[6]};
  assign level0 = level_count0;
  assign level1 = level_count1;
  assign head_valid[0] = (level_count0 != 7'd0) & !pop_busy[0] & !pending;
  assign head_valid[1] = (level_count1 != 7'd0) & !pop_busy[1] & !pending;
  assign desc_valid = output_valid;
  assign desc_link = output_link;
  assign desc = output_desc;

endmodule
