// Capture controller

module capture_ctrl (
  input  logic             clk,
  input  logic             rst,
  input  logic             arm,
  input  logic [9:0]       delay1,
  input  logic [9:0]       delay2,
  input  logic             ref1_valid,
  input  logic [31:0]      ref1_data,
  input  logic             ref2_valid,
  input  logic [31:0]      ref2_data,
  input  logic             obs1_valid,
  input  logic [15:0]      obs1_i,
  input  logic [15:0]      obs1_q,
  input  logic             obs2_valid,
  input  logic [15:0]      obs2_i,
  input  logic [15:0]      obs2_q,
  output logic [3:0]       cap_wr_en,
  output logic [3:0][7:0]  cap_wr_addr,
  output logic [3:0][31:0] cap_wr_data,
  output logic             capture_done
);

  // Streams: 0 ref1, 1 ref2, 2 both observation bands
  localparam int STREAMS = 3;

  // Count accepted samples since reset
  logic [STREAMS-1:0]       sample_valid;
  logic [STREAMS-1:0][15:0] sample_index;

  assign sample_valid = {obs1_valid, ref2_valid, ref1_valid};

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (rst) begin
        sample_index[s] <= '0;
      end else if (sample_valid[s]) begin
        sample_index[s] <= sample_index[s] + 16'd1;
      end
    end
  end

  // Compare indices by their 16-bit difference, which orders them across wrap-around
  // because the streams run within a few samples of each other
  function automatic logic not_before(input logic [15:0] a, input logic [15:0] b);
    return ~1'((a - b) >> 15);
  endfunction

  // Pick the latest index
  logic [15:0] latest;

  always_comb begin
    if (not_before(sample_index[0], sample_index[1]) && not_before(sample_index[0], sample_index[2])) begin
      latest = sample_index[0];
    end else if (not_before(sample_index[1], sample_index[0]) && not_before(sample_index[1], sample_index[2])) begin
      latest = sample_index[1];
    end else begin
      latest = sample_index[2];
    end
  end

  // Register the latest index and the offsets of each start from S
  logic [15:0]              arm_latest;
  logic [STREAMS-1:0][9:0]  arm_offset;
  logic                     arm_delayed;
  logic [9:0]               delay_max;

  assign delay_max = (delay1 > delay2) ? delay1 : delay2;

  always_ff @(posedge clk) begin
    if (arm) begin
      arm_latest <= latest;
      arm_offset[0] <= delay_max - delay1;
      arm_offset[1] <= delay_max - delay2;
      arm_offset[2] <= delay_max;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arm_delayed <= 1'b0;
    end else begin
      arm_delayed <= arm;
    end
  end

  // Round the latest index plus 4 up to a multiple of 256 and add each offset
  logic [7:0]               start_block;
  logic [STREAMS-1:0][15:0] start_index;

  assign start_block = 8'((arm_latest + 16'd259) >> 8);

  for (genvar s = 0; s < STREAMS; s++) begin : g_start
    always_ff @(posedge clk) begin
      if (arm_delayed) begin
        start_index[s] <= {start_block + {6'd0, arm_offset[s][9:8]}, arm_offset[s][7:0]};
      end
    end
  end

  // Window of each stream: wait for the start index, then take 256 samples
  logic [STREAMS-1:0]      waiting;
  logic [STREAMS-1:0]      filling;
  logic [STREAMS-1:0]      complete;
  logic [STREAMS-1:0][7:0] address;
  logic [STREAMS-1:0]      take;
  logic                    active;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      take[s] = sample_valid[s] & (filling[s] | (waiting[s] & (sample_index[s] == start_index[s])));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || arm) begin
      waiting <= '0;
      filling <= '0;
      complete <= '0;
      active <= 1'b0;
    end else if (arm_delayed) begin
      waiting <= '1;
      active <= 1'b1;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (take[s]) begin
          waiting[s] <= 1'b0;
          filling[s] <= (address[s] != 8'd255);
          complete[s] <= (address[s] == 8'd255);
        end
      end
      if (capture_done) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (arm_delayed) begin
        address[s] <= 8'd0;
      end else if (take[s]) begin
        address[s] <= address[s] + 8'd1;
      end
    end
  end

  // Write the macros straight from the input registers
  assign cap_wr_en = {take[2] & obs2_valid, take[2], take[1], take[0]};
  assign cap_wr_addr = {address[2], address[2], address[1], address[0]};
  assign cap_wr_data = {obs2_q, obs2_i, obs1_q, obs1_i, ref2_data, ref1_data};

  // Pulse done once, after the last of the four writes
  always_ff @(posedge clk) begin
    if (rst || arm) begin
      capture_done <= 1'b0;
    end else begin
      capture_done <= active & (&complete) & ~capture_done;
    end
  end

endmodule
