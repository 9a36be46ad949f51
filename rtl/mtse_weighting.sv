// Adaptive weighting of one eigenspectrum buffer

module mtse_weighting #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pipeline_clk,
  output logic             pipeline_enable,

  input  logic             start,
  input  logic             buffer,
  input  logic [15:0]      sigma,
  input  logic [31:0]      leak0,
  input  logic [31:0]      leak1,
  input  logic [31:0]      leak2,
  input  logic [31:0]      leak3,

  output logic [3:0]       eigen_read,
  output logic [3:0][8:0]  eigen_raddr,
  input  logic [3:0][31:0] eigen_rdata,

  input  logic             hold,
  output logic             result_valid,
  output logic [8:0]       result_bin,
  output logic [31:0]      result_value,
  output logic             done,
  output logic             busy
);

  localparam int BINS        = 512;
  localparam int POSITIONS   = 7;
  localparam int ITERATIONS  = 4;
  localparam int GROUP_BINS  = POSITIONS * LANES;
  localparam int GROUPS      = (BINS + GROUP_BINS - 1) / GROUP_BINS;
  localparam int SETUP_LAST  = 9;
  localparam int DESCRIPTORS = 6;

  localparam logic [1:0] LOAD_NONE  = 2'd0;
  localparam logic [1:0] LOAD_LOWER = 2'd1;
  localparam logic [1:0] LOAD_UPPER = 2'd2;
  localparam logic [1:0] LOAD_START = 2'd3;

  // Plan the reads of each lane by frame slot. A lane reads the lower and upper words of the bin
  // issued two frames earlier and the lower word of the bin issued three frames later, whose start
  // estimate is formed in between. The two descriptors lie five frames apart, so with three lanes
  // their bins differ in parity and the slots keep any two reads of one cycle on different rams.
  function automatic logic [1:0] plan_type(input int lane, input int slot_index);
    plan_type = LOAD_NONE;
    case (lane)
      0: begin
        case (slot_index)
          0:       plan_type = LOAD_LOWER;
          1:       plan_type = LOAD_START;
          3:       plan_type = LOAD_UPPER;
          default: plan_type = LOAD_NONE;
        endcase
      end
      1: begin
        case (slot_index)
          0:       plan_type = LOAD_LOWER;
          2:       plan_type = LOAD_START;
          3:       plan_type = LOAD_UPPER;
          default: plan_type = LOAD_NONE;
        endcase
      end
      default: begin
        case (slot_index)
          1:       plan_type = LOAD_LOWER;
          2:       plan_type = LOAD_START;
          4:       plan_type = LOAD_UPPER;
          default: plan_type = LOAD_NONE;
        endcase
      end
    endcase
  endfunction

  // Name the descriptor of the frame that a planned read serves
  function automatic int plan_descriptor(input int lane, input int slot_index);
    if (plan_type(lane, slot_index) == LOAD_START) begin
      plan_descriptor = 0;
    end else begin
      plan_descriptor = 5;
    end
  endfunction

  // Name the taper whose constants a lane slot takes: lambda for the scaling and the weight, and
  // the noise term two slots after the scaling
  function automatic int lambda_taper(input int slot_index);
    case (slot_index)
      0:       lambda_taper = 0;
      3:       lambda_taper = 2;
      4:       lambda_taper = 3;
      default: lambda_taper = 1;
    endcase
  endfunction

  function automatic int noise_taper(input int slot_index);
    case (slot_index)
      0:       noise_taper = 2;
      1:       noise_taper = 3;
      3:       noise_taper = 1;
      default: noise_taper = 0;
    endcase
  endfunction

  // Working float to IEEE single
  function automatic logic [31:0] to_ieee(input logic [15:0] mantissa, input logic [9:0] exponent);
    logic [10:0] biased;
    biased = {exponent[9], exponent} + 11'd127;
    if (mantissa == 16'd0) begin
      to_ieee = 32'd0;
    end else if (biased[10] || biased == 11'd0) begin
      to_ieee = 32'd0;
    end else if (biased >= 11'd255) begin
      to_ieee = 32'h7F7F_FFFF;
    end else begin
      to_ieee = {1'b0, biased[7:0], mantissa[14:0], 8'd0};
    end
  endfunction

  typedef enum logic [1:0] {
    FLOW_RUN,
    FLOW_FREEZE,
    FLOW_REPLAY
  } flow_state_t;

  flow_state_t flow_state;
  logic [1:0]  replay_count;
  logic        advanced;

  logic        busy_q;
  logic        setup_active;
  logic        running;
  logic [3:0]  setup_count;
  logic        buffer_q;
  logic [15:0] sigma_q;

  logic [31:0] leak_selected;
  logic [15:0] decoded_lambda_mantissa;
  logic [9:0]  decoded_lambda_exponent;
  logic [15:0] decoded_mu_mantissa;
  logic [9:0]  decoded_mu_exponent;
  logic [15:0] sigma_mantissa;
  logic [9:0]  sigma_exponent;
  logic [15:0] noise_product_mantissa;
  logic [9:0]  noise_product_exponent;
  logic [15:0] lambda_mantissa [4];
  logic [9:0]  lambda_exponent [4];
  logic [15:0] noise_mantissa  [4];
  logic [9:0]  noise_exponent  [4];

  logic [4:0]  slot;
  logic [4:0]  slot_next;
  logic [15:0] lambda_slot_mantissa;
  logic [9:0]  lambda_slot_exponent;
  logic [15:0] noise_slot_mantissa;
  logic [9:0]  noise_slot_exponent;

  logic [2:0]  lead_position;
  logic [1:0]  lead_iteration;
  logic [6:0]  lead_group;
  logic [9:0]  lead_group_base;
  logic [9:0]  lead_position_base;
  logic [9:0]  descriptor_bin    [DESCRIPTORS];
  logic        descriptor_new    [DESCRIPTORS];
  logic        descriptor_exists [DESCRIPTORS];
  logic        descriptor_emit   [DESCRIPTORS];

  logic [1:0]  plan_load    [LANES];
  logic [9:0]  plan_bin     [LANES];
  logic        plan_valid   [LANES];
  logic [1:0]  request_read;
  logic [8:0]  request_address [2];
  logic [1:0]  request_read_q;
  logic [8:0]  request_address_q [2];
  logic [1:0]  history_read [3];
  logic [8:0]  history_address [3][2];
  logic [1:0]  present_read;
  logic [8:0]  present_address [2];

  logic [9:0]  issued_bin    [POSITIONS];
  logic        issued_exists [POSITIONS];

  logic [1:0]  tag_load  [5][LANES];
  logic        tag_ram   [5][LANES];
  logic        tag_valid [5][LANES];
  logic [31:0] eigen_data_q [2];

  logic [15:0] lane_estimate_mantissa [LANES];
  logic [9:0]  lane_estimate_exponent [LANES];
  logic [15:0] serial_mantissa [LANES];
  logic [9:0]  serial_exponent [LANES];
  logic [1:0]  serial_count;
  logic [9:0]  output_count;
  logic        result_valid_q;
  logic        done_q;

  // Freeze on hold; before resuming, present the last three reads again so that their data arrive in step.
  // Nothing is pushed into the output FIFO while frozen, so hold cannot rise again during the replay.
  // The flow state runs on the free clock; everything else runs on the pipeline clock.
  assign pipeline_enable = start | (busy_q & (flow_state == FLOW_RUN) & ~hold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flow_state   <= FLOW_RUN;
      replay_count <= 2'd0;
      advanced     <= 1'b0;
    end else begin
      advanced <= pipeline_enable;
      case (flow_state)
        FLOW_RUN: begin
          if (busy_q & hold) begin
            flow_state <= FLOW_FREEZE;
          end
        end
        FLOW_FREEZE: begin
          if (!hold) begin
            flow_state   <= FLOW_REPLAY;
            replay_count <= 2'd0;
          end
        end
        default: begin
          if (replay_count == 2'd2) begin
            flow_state <= FLOW_RUN;
          end else begin
            replay_count <= replay_count + 2'd1;
          end
        end
      endcase
    end
  end

  // Run control
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q       <= 1'b0;
      setup_active <= 1'b0;
      running      <= 1'b0;
      setup_count  <= 4'd0;
    end else if (start) begin
      busy_q       <= 1'b1;
      setup_active <= 1'b1;
      running      <= 1'b0;
      setup_count  <= 4'd0;
    end else if (setup_active) begin
      setup_count <= setup_count + 4'd1;
      if (setup_count == 4'(SETUP_LAST)) begin
        setup_active <= 1'b0;
        running      <= 1'b1;
      end
    end else if (running & done_q) begin
      busy_q  <= 1'b0;
      running <= 1'b0;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (start) begin
      buffer_q <= buffer;
      sigma_q  <= sigma;
    end
  end

  // Derive lambda_k and mu_k times sigma squared, one taper per step
  always_comb begin
    case (setup_count[1:0])
      2'd0:    leak_selected = leak0;
      2'd1:    leak_selected = leak1;
      2'd2:    leak_selected = leak2;
      default: leak_selected = leak3;
    endcase
  end

  mtse_leak_decode u_leak_decode (
    .clk             (pipeline_clk),
    .leak            (leak_selected),
    .lambda_mantissa (decoded_lambda_mantissa),
    .lambda_exponent (decoded_lambda_exponent),
    .mu_mantissa     (decoded_mu_mantissa),
    .mu_exponent     (decoded_mu_exponent)
  );

  mtse_wf_from_power u_sigma (
    .power    (sigma_q),
    .mantissa (sigma_mantissa),
    .exponent (sigma_exponent)
  );

  // Take sigma as the multiplicand, so that its conversion runs beside the recoding of mu
  mtse_wf_mul u_noise (
    .clk              (pipeline_clk),
    .a_mantissa       (sigma_mantissa),
    .a_exponent       (sigma_exponent),
    .b_mantissa       (decoded_mu_mantissa),
    .b_exponent       (decoded_mu_exponent),
    .product_mantissa (noise_product_mantissa),
    .product_exponent (noise_product_exponent)
  );

  always_ff @(posedge pipeline_clk) begin
    if (setup_active) begin
      for (int k = 0; k < 4; k++) begin
        if (setup_count == 4'(k + 3)) begin
          lambda_mantissa[k] <= decoded_lambda_mantissa;
          lambda_exponent[k] <= decoded_lambda_exponent;
        end
        if (setup_count == 4'(k + 5)) begin
          noise_mantissa[k] <= noise_product_mantissa;
          noise_exponent[k] <= noise_product_exponent;
        end
      end
    end
  end

  // Step through the five slots of a frame
  assign slot_next = running ? {slot[3:0], slot[4]} : 5'b00001;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 5'b00001;
    end else begin
      slot <= slot_next;
    end
  end

  // Present the constants to the lanes for the next slot
  always_ff @(posedge pipeline_clk) begin
    for (int index = 0; index < 5; index++) begin
      if (slot_next[index]) begin
        lambda_slot_mantissa <= lambda_mantissa[lambda_taper(index)];
        lambda_slot_exponent <= lambda_exponent[lambda_taper(index)];
        noise_slot_mantissa  <= noise_mantissa[noise_taper(index)];
        noise_slot_exponent  <= noise_exponent[noise_taper(index)];
      end
    end
  end

  // Describe the frames from three ahead of the issuing frame (descriptor 0) to two behind it
  // (descriptor 5). Frame f works on position f mod 7 of the group; a group runs its seven
  // positions four times, once per iteration, and a bin leaves when its position is next issued.
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_position  <= 3'd0;
      lead_iteration <= 2'd0;
      lead_group     <= 7'd0;
      for (int index = 0; index < DESCRIPTORS; index++) begin
        descriptor_new[index]    <= 1'b0;
        descriptor_exists[index] <= 1'b0;
        descriptor_emit[index]   <= 1'b0;
      end
    end else if (setup_active) begin
      lead_position  <= 3'd0;
      lead_iteration <= 2'd0;
      lead_group     <= 7'd0;
      for (int index = 0; index < DESCRIPTORS; index++) begin
        descriptor_new[index]    <= 1'b0;
        descriptor_exists[index] <= 1'b0;
        descriptor_emit[index]   <= 1'b0;
      end
    end else if (running & slot[4]) begin
      descriptor_new[0]    <= (lead_iteration == 2'd0);
      descriptor_exists[0] <= (lead_group < 7'(GROUPS));
      descriptor_emit[0]   <= (lead_iteration == 2'd0) & (lead_group != 7'd0);
      for (int index = 1; index < DESCRIPTORS; index++) begin
        descriptor_new[index]    <= descriptor_new[index - 1];
        descriptor_exists[index] <= descriptor_exists[index - 1];
        descriptor_emit[index]   <= descriptor_emit[index - 1];
      end
      if (lead_position != 3'(POSITIONS - 1)) begin
        lead_position <= lead_position + 3'd1;
      end else begin
        lead_position <= 3'd0;
        if (lead_iteration != 2'(ITERATIONS - 1)) begin
          lead_iteration <= lead_iteration + 2'd1;
        end else begin
          lead_iteration <= 2'd0;
          lead_group     <= lead_group + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (setup_active) begin
      lead_group_base    <= 10'd0;
      lead_position_base <= 10'd0;
    end else if (running & slot[4]) begin
      descriptor_bin[0] <= lead_group_base + lead_position_base;
      for (int index = 1; index < DESCRIPTORS; index++) begin
        descriptor_bin[index] <= descriptor_bin[index - 1];
      end
      if (lead_position != 3'(POSITIONS - 1)) begin
        lead_position_base <= lead_position_base + 10'(LANES);
      end else begin
        lead_position_base <= 10'd0;
        if (lead_iteration == 2'(ITERATIONS - 1)) begin
          lead_group_base <= lead_group_base + 10'(GROUP_BINS);
        end
      end
    end
  end

  // Plan this slot's reads, leaving out bins past the last
  always_comb begin
    request_read       = 2'b00;
    request_address[0] = 9'd0;
    request_address[1] = 9'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      plan_load[lane]  = LOAD_NONE;
      plan_bin[lane]   = 10'd0;
      plan_valid[lane] = 1'b0;
      for (int index = 0; index < 5; index++) begin
        if (slot[index] && plan_type(lane, index) != LOAD_NONE) begin
          plan_load[lane]  = plan_type(lane, index);
          plan_bin[lane]   = descriptor_bin[plan_descriptor(lane, index)] + 10'(lane);
          plan_valid[lane] = running & descriptor_exists[plan_descriptor(lane, index)];
          if (plan_type(lane, index) == LOAD_START) begin
            plan_valid[lane] = plan_valid[lane] & descriptor_new[plan_descriptor(lane, index)];
          end
        end
      end
      if (plan_bin[lane] >= 10'(BINS)) begin
        plan_valid[lane] = 1'b0;
      end
      if (plan_valid[lane]) begin
        request_read[plan_bin[lane][0]]    = 1'b1;
        request_address[plan_bin[lane][0]] = {plan_bin[lane][8:1], plan_load[lane] == LOAD_UPPER};
      end
    end
  end

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_read_q <= 2'b00;
      for (int depth = 0; depth < 3; depth++) begin
        history_read[depth] <= 2'b00;
      end
    end else begin
      request_read_q  <= request_read;
      history_read[0] <= request_read_q;
      history_read[1] <= history_read[0];
      history_read[2] <= history_read[1];
    end
  end

  always_ff @(posedge pipeline_clk) begin
    for (int ram = 0; ram < 2; ram++) begin
      request_address_q[ram]  <= request_address[ram];
      history_address[0][ram] <= request_address_q[ram];
      history_address[1][ram] <= history_address[0][ram];
      history_address[2][ram] <= history_address[1][ram];
    end
  end

  // Present the planned reads while advancing and the replayed ones before resuming
  always_comb begin
    present_read       = 2'b00;
    present_address[0] = request_address_q[0];
    present_address[1] = request_address_q[1];
    if (flow_state == FLOW_REPLAY) begin
      for (int depth = 0; depth < 3; depth++) begin
        if (replay_count == 2'(2 - depth)) begin
          present_read       = history_read[depth];
          present_address[0] = history_address[depth][0];
          present_address[1] = history_address[depth][1];
        end
      end
    end else if (pipeline_enable) begin
      present_read = request_read_q;
    end
  end

  always_comb begin
    for (int ram = 0; ram < 4; ram++) begin
      eigen_read[ram]  = present_read[ram % 2] & (buffer_q == 1'(ram / 2)) & busy_q;
      eigen_raddr[ram] = present_address[ram % 2];
    end
  end

  // Follow each read to its landing in the lane, five cycles and so one frame after its plan
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int depth = 0; depth < 5; depth++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          tag_load[depth][lane]  <= LOAD_NONE;
          tag_ram[depth][lane]   <= 1'b0;
          tag_valid[depth][lane] <= 1'b0;
        end
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        tag_load[0][lane]  <= plan_load[lane];
        tag_ram[0][lane]   <= plan_bin[lane][0];
        tag_valid[0][lane] <= plan_valid[lane];
        for (int depth = 1; depth < 5; depth++) begin
          tag_load[depth][lane]  <= tag_load[depth - 1][lane];
          tag_ram[depth][lane]   <= tag_ram[depth - 1][lane];
          tag_valid[depth][lane] <= tag_valid[depth - 1][lane];
        end
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    for (int ram = 0; ram < 2; ram++) begin
      eigen_data_q[ram] <= eigen_rdata[2 * buffer_q + ram];
    end
  end

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] lane_data;

    assign lane_data = tag_valid[4][lane] ? eigen_data_q[tag_ram[4][lane]] : 32'd0;

    mtse_lane u_lane (
      .clk                    (pipeline_clk),
      .slot                   (slot),
      .slot_next              (slot_next),
      .new_bin                (descriptor_new[3]),
      .lambda_mantissa        (lambda_slot_mantissa),
      .lambda_exponent        (lambda_slot_exponent),
      .noise_mantissa         (noise_slot_mantissa),
      .noise_exponent         (noise_slot_exponent),
      .eigen_data             (lane_data),
      .load_lower             (tag_load[4][lane] == LOAD_LOWER),
      .load_upper             (tag_load[4][lane] == LOAD_UPPER),
      .load_start             (tag_load[4][lane] == LOAD_START),
      .estimate_mantissa      (lane_estimate_mantissa[lane]),
      .estimate_exponent      (lane_estimate_exponent[lane])
    );
  end

  // Take the finished bins of all lanes and pass them on one per step, in bin order. A lane runs
  // one cycle behind the slot count, so its estimate is taken in slot 1.
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      serial_count   <= 2'd0;
      output_count   <= 10'd0;
      result_valid_q <= 1'b0;
      done_q         <= 1'b0;
    end else if (start) begin
      serial_count   <= 2'd0;
      output_count   <= 10'd0;
      result_valid_q <= 1'b0;
      done_q         <= 1'b0;
    end else if (running & slot[1] & descriptor_emit[3]) begin
      serial_count   <= 2'(LANES);
      result_valid_q <= 1'b0;
      done_q         <= 1'b0;
    end else if (running & (serial_count != 2'd0)) begin
      output_count   <= output_count + 10'd1;
      result_valid_q <= 1'b1;
      if (output_count == 10'(BINS - 1)) begin
        serial_count <= 2'd0;
        done_q       <= 1'b1;
      end else begin
        serial_count <= serial_count - 2'd1;
        done_q       <= 1'b0;
      end
    end else begin
      result_valid_q <= 1'b0;
      done_q         <= 1'b0;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (slot[1] & descriptor_emit[3]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        serial_mantissa[lane] <= lane_estimate_mantissa[lane];
        serial_exponent[lane] <= lane_estimate_exponent[lane];
      end
    end else if (serial_count != 2'd0) begin
      for (int lane = 0; lane + 1 < LANES; lane++) begin
        serial_mantissa[lane] <= serial_mantissa[lane + 1];
        serial_exponent[lane] <= serial_exponent[lane + 1];
      end
    end
    if (serial_count != 2'd0) begin
      result_bin   <= output_count[8:0];
      result_value <= to_ieee(serial_mantissa[0], serial_exponent[0]);
    end
  end

  // Check that a bin in a later iteration was issued exactly seven frames before, because the
  // lane returns its estimate 35 cycles after the issue
  always_ff @(posedge pipeline_clk) begin
    if (running & slot[4]) begin
      issued_bin[0]    <= descriptor_bin[3];
      issued_exists[0] <= descriptor_exists[3];
      for (int frame = 1; frame < POSITIONS; frame++) begin
        issued_bin[frame]    <= issued_bin[frame - 1];
        issued_exists[frame] <= issued_exists[frame - 1];
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (rst_n & running & slot[0] & descriptor_exists[3] & ~descriptor_new[3]) begin
      estimate_before_issue: assert (issued_exists[POSITIONS - 1] & (issued_bin[POSITIONS - 1] == descriptor_bin[3]));
    end
  end

  // Check that every load reaching a lane follows a read of its ram four steps before
  always_ff @(posedge pipeline_clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (tag_valid[3][lane]) begin
          assert (history_read[2][tag_ram[3][lane]]);
        end
      end
    end
  end

  // Count an output only in the cycle after the step that produced it
  assign result_valid = result_valid_q & advanced;
  assign done         = done_q & advanced;
  assign busy         = busy_q;

endmodule
