// =============================================================================
// rast_ctu.sv : contribution test unit, list walk to FIFO pushes
// =============================================================================

module rast_ctu (
  input  logic               clk,
  input  logic               rst,

  // bank handover, {length 3, length 2, length 1, length 0, tile y, tile x}
  input  logic [1:0]         bank_ready,
  input  logic [1:0][49:0]   bank_tile,
  output logic [1:0]         bank_release,

  // tile buffer reads
  output logic [1:0]         index_read,
  output logic [7:0]         index_read_address,
  input  logic [1:0][31:0]   index_read_data,
  output logic [1:0]         feature_read,
  output logic [7:0]         feature_read_address,
  input  logic [1:0][127:0]  feature_read_data,

  // mini-tile FIFOs
  output logic [3:0]         fifo_push,
  output logic [137:0]       fifo_record,
  input  logic [3:0]         fifo_full,
  output logic               busy
);

  localparam int WORD_DEPTH = 2;
  localparam int FEATURE_DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Stall copies
  // ---------------------------------------------------------------------------

  // FIFO_FULL_LEVEL is 31. The push at edge k that brings a FIFO to the
  // level sets its full flag at k and these copies at k + 1, after which
  // every stage holds and fifo_push is masked. Only the push at edge k + 1
  // can follow, so a FIFO never holds more than 32 records. Each copy drives
  // its own group of stage enables.
  logic any_full;

  logic stall_issue;
  logic stall_subtract;
  logic stall_difference;
  logic stall_convert;
  logic stall_first_multiply;
  logic stall_first_round;
  logic stall_second_multiply;
  logic stall_second_round;
  logic stall_fixed_point;
  logic stall_sum;
  logic stall_decide;
  logic stall_push;

  assign any_full = |fifo_full;

  rast_stall_register u_stall_issue (
    .clk   (clk),
    .rst   (rst),
    .full  (any_full),
    .stall (stall_issue)
  );

  rast_stall_register u_stall_subtract (
    .clk   (clk),
    .rst   (rst),
    .full  (any_full),
    .stall (stall_subtract)
  );

  rast_stall_register u_stall_difference (
    .clk   (clk),
    .rst   (rst),
    .full  (any_full),
    .stall (stall_difference)
  );

  rast_stall_register u_stall_convert (
    .clk   (clk),
    .rst   (rst),
    .full  (any_full),
    .stall (stall_convert)
  );

  rast_stall_register u_stall_first_multiply (
    .clk   (clk),
    .rst   (rst),
    .full  (any_full),
    .stall (stall_first_multiply)
  );

  rast_stall_register u_stall_first_round (
    .clk   (clk),
    .rst   (rst),
    .full  (any_full),
    .stall (stall_first_round)
  );

  rast_stall_register u_stall_second_multiply (
    .clk   (clk),
    .rst   (rst),
    .full  (any_full),
    .stall (stall_second_multiply)
  );

  rast_stall_register u_stall_second_round (
    .clk   (clk),
    .rst   (rst),
    .full  (any_full),
    .stall (stall_second_round)
  );

  rast_stall_register u_stall_fixed_point (
    .clk   (clk),
    .rst   (rst),
    .full  (any_full),
    .stall (stall_fixed_point)
  );

  rast_stall_register u_stall_sum (
    .clk   (clk),
    .rst   (rst),
    .full  (any_full),
    .stall (stall_sum)
  );

  rast_stall_register u_stall_decide (
    .clk   (clk),
    .rst   (rst),
    .full  (any_full),
    .stall (stall_decide)
  );

  rast_stall_register u_stall_push (
    .clk   (clk),
    .rst   (rst),
    .full  (any_full),
    .stall (stall_push)
  );

  logic [10:1] enable;

  assign enable[1] = ~stall_subtract;
  assign enable[2] = ~stall_difference;
  assign enable[3] = ~stall_convert;
  assign enable[4] = ~stall_first_multiply;
  assign enable[5] = ~stall_first_round;
  assign enable[6] = ~stall_second_multiply;
  assign enable[7] = ~stall_second_round;
  assign enable[8] = ~stall_fixed_point;
  assign enable[9] = ~stall_sum;
  assign enable[10] = ~stall_decide;

  // ---------------------------------------------------------------------------
  // Tile in the read bank
  // ---------------------------------------------------------------------------

  logic       read_bank;
  logic       index_done;
  logic       release_tile;
  logic [8:0] length [4];
  logic [49:0] current_tile;
  logic [13:0] tile_id;

  assign current_tile = read_bank ? bank_tile[1] : bank_tile[0];
  assign tile_id = current_tile[13:0];

  for (genvar s = 0; s < 4; s++) begin : g_length
    assign length[s] = current_tile[14 + 9 * s +: 9];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank <= 1'b0;
      bank_release <= 2'b00;
    end
    else begin
      read_bank <= read_bank ^ release_tile;
      bank_release[0] <= release_tile & ~read_bank;
      bank_release[1] <= release_tile & read_bank;
    end
  end

  // ---------------------------------------------------------------------------
  // Index word fetch
  // ---------------------------------------------------------------------------

  // One token per list word, or one with no read for an empty list
  logic [1:0] index_sub_tile;
  logic [5:0] index_word;
  logic [8:0] index_length;
  logic       index_empty;
  logic       index_last;
  logic [2:0] index_count;
  logic       index_issue;

  logic       token_valid [2];
  logic       token_bank [2];
  logic [2:0] token_count [2];
  logic       token_last [2];
  logic [1:0] token_sub_tile [2];

  logic [1:0] word_occupancy;
  logic [2:0] word_credit_used;

  assign index_length = length[index_sub_tile];
  assign index_empty = (index_length == 9'd0);
  assign index_last = index_empty | ({1'b0, index_word} == 7'((index_length + 9'd3) >> 2) - 7'd1);
  assign word_credit_used = {1'b0, word_occupancy} + {2'b0, token_valid[0]} + {2'b0, token_valid[1]};
  assign index_issue = bank_ready[read_bank] & ~index_done & (word_credit_used < 3'(WORD_DEPTH));

  always_comb begin
    if (index_empty) begin
      index_count = 3'd0;
    end
    else if (index_last & (index_length[1:0] != 2'd0)) begin
      index_count = {1'b0, index_length[1:0]};
    end
    else begin
      index_count = 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      index_sub_tile <= 2'd0;
      index_word <= 6'd0;
      index_done <= 1'b0;
      index_read <= 2'b00;
      token_valid[0] <= 1'b0;
      token_valid[1] <= 1'b0;
    end
    else begin
      if (index_issue) begin
        if (index_last) begin
          index_sub_tile <= index_sub_tile + 2'd1;
          index_word <= 6'd0;
          index_done <= (index_sub_tile == 2'd3);
        end
        else begin
          index_word <= index_word + 6'd1;
        end
      end
      else if (release_tile) begin
        index_done <= 1'b0;
      end
      index_read[0] <= index_issue & ~index_empty & ~read_bank;
      index_read[1] <= index_issue & ~index_empty & read_bank;
      token_valid[0] <= index_issue;
      token_valid[1] <= token_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    index_read_address <= {index_sub_tile, index_word};
    token_bank[0] <= read_bank;
    token_count[0] <= index_count;
    token_last[0] <= index_last;
    token_sub_tile[0] <= index_sub_tile;
    token_bank[1] <= token_bank[0];
    token_count[1] <= token_count[0];
    token_last[1] <= token_last[0];
    token_sub_tile[1] <= token_sub_tile[0];
  end

  // ---------------------------------------------------------------------------
  // Index word queue
  // ---------------------------------------------------------------------------

  logic [31:0] index_data;
  logic [31:0] word_data [WORD_DEPTH];
  logic [2:0]  word_count [WORD_DEPTH];
  logic        word_last [WORD_DEPTH];
  logic [1:0]  word_sub_tile [WORD_DEPTH];
  logic        word_write_pointer;
  logic        word_read_pointer;
  logic        word_pop;

  assign index_data = token_bank[1] ? index_read_data[1] : index_read_data[0];

  always_ff @(posedge clk) begin
    if (token_valid[1]) begin
      word_data[word_write_pointer] <= index_data;
      word_count[word_write_pointer] <= token_count[1];
      word_last[word_write_pointer] <= token_last[1];
      word_sub_tile[word_write_pointer] <= token_sub_tile[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_write_pointer <= 1'b0;
      word_read_pointer <= 1'b0;
      word_occupancy <= 2'd0;
    end
    else begin
      word_write_pointer <= word_write_pointer ^ token_valid[1];
      word_read_pointer <= word_read_pointer ^ word_pop;
      word_occupancy <= word_occupancy + {1'b0, token_valid[1]} - {1'b0, word_pop};
    end
  end

  // ---------------------------------------------------------------------------
  // Feature fetch
  // ---------------------------------------------------------------------------

  // A word yields its Gaussians, then the end marker if it closes a list
  logic [2:0] item_index;
  logic [2:0] item_total;
  logic       item_end;
  logic       fetch_issue;
  logic [2:0] feature_occupancy;
  logic [2:0] feature_credit_used;

  logic        item_valid [2];
  logic        item_end_flag [2];
  logic [1:0]  item_sub_tile [2];
  logic [13:0] item_tile [2];

  assign item_total = word_count[word_read_pointer] + {2'd0, word_last[word_read_pointer]};
  assign item_end = (item_index == word_count[word_read_pointer]);
  assign feature_credit_used = feature_occupancy + {2'd0, item_valid[0]} + {2'd0, item_valid[1]};
  assign fetch_issue = (word_occupancy != 2'd0) & (feature_credit_used < 3'(FEATURE_DEPTH));
  assign word_pop = fetch_issue & (item_index == item_total - 3'd1);
  assign release_tile = fetch_issue & item_end & (word_sub_tile[word_read_pointer] == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      item_index <= 3'd0;
      feature_read <= 2'b00;
      item_valid[0] <= 1'b0;
      item_valid[1] <= 1'b0;
    end
    else begin
      if (word_pop) begin
        item_index <= 3'd0;
      end
      else if (fetch_issue) begin
        item_index <= item_index + 3'd1;
      end
      feature_read[0] <= fetch_issue & ~item_end & ~read_bank;
      feature_read[1] <= fetch_issue & ~item_end & read_bank;
      item_valid[0] <= fetch_issue;
      item_valid[1] <= item_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    feature_read_address <= word_data[word_read_pointer][8 * item_index[1:0] +: 8];
    item_end_flag[0] <= item_end;
    item_sub_tile[0] <= word_sub_tile[word_read_pointer];
    item_tile[0] <= tile_id;
    item_end_flag[1] <= item_end_flag[0];
    item_sub_tile[1] <= item_sub_tile[0];
    item_tile[1] <= item_tile[0];
  end

  // ---------------------------------------------------------------------------
  // Feature queue
  // ---------------------------------------------------------------------------

  // End markers carry the tile in bits 13:0 of the data field. A Gaussian
  // is queued with both mean signs inverted, so the differences start from
  // the issue register without a flip, and the push restores the signs.
  localparam logic [126:0] MEAN_SIGNS = 127'h8000_8000;

  logic [126:0] queue_data [FEATURE_DEPTH];
  logic         queue_end [FEATURE_DEPTH];
  logic [1:0]   queue_sub_tile [FEATURE_DEPTH];
  logic [1:0]   queue_write_pointer;
  logic [1:0]   queue_read_pointer;
  logic         queue_pop;
  logic [126:0] feature_data;

  assign feature_data = token_bank[1] ? feature_read_data[1][126:0] : feature_read_data[0][126:0];

  always_ff @(posedge clk) begin
    if (item_valid[1]) begin
      queue_data[queue_write_pointer] <= item_end_flag[1] ? {113'd0, item_tile[1]} : feature_data ^ MEAN_SIGNS;
      queue_end[queue_write_pointer] <= item_end_flag[1];
      queue_sub_tile[queue_write_pointer] <= item_sub_tile[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_pointer <= 2'd0;
      queue_read_pointer <= 2'd0;
      feature_occupancy <= 3'd0;
    end
    else begin
      queue_write_pointer <= queue_write_pointer + {1'b0, item_valid[1]};
      queue_read_pointer <= queue_read_pointer + {1'b0, queue_pop};
      feature_occupancy <= feature_occupancy + {2'd0, item_valid[1]} - {2'd0, queue_pop};
    end
  end

  // ---------------------------------------------------------------------------
  // Rectangle issue
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] sample_point(input logic [3:0] pixel);
    case (pixel)
      4'd0:    return 16'h3800;
      4'd1:    return 16'h3E00;
      4'd2:    return 16'h4100;
      4'd3:    return 16'h4300;
      4'd4:    return 16'h4480;
      4'd5:    return 16'h4580;
      4'd6:    return 16'h4680;
      4'd7:    return 16'h4780;
      4'd8:    return 16'h4840;
      4'd9:    return 16'h48C0;
      4'd10:   return 16'h4940;
      4'd11:   return 16'h49C0;
      4'd12:   return 16'h4A40;
      4'd13:   return 16'h4AC0;
      4'd14:   return 16'h4B40;
      default: return 16'h4BC0;
    endcase
  endfunction

  logic [126:0] head_data;
  logic         head_end;
  logic [1:0]   head_sub_tile;
  logic         head_sharp;
  logic [1:0]   rectangle;
  logic         rectangle_last;
  logic [3:0]   x0;
  logic [3:0]   x1;
  logic [3:0]   y0;
  logic [3:0]   y1;

  assign head_data = queue_data[queue_read_pointer];
  assign head_end = queue_end[queue_read_pointer];
  assign head_sub_tile = queue_sub_tile[queue_read_pointer];
  assign head_sharp = head_data[126];
  assign queue_pop = ~stall_issue & (feature_occupancy != 3'd0) & rectangle_last;

  always_comb begin
    if (head_end) begin
      rectangle_last = 1'b1;
    end
    else if (head_sharp) begin
      rectangle_last = rectangle[0];
    end
    else begin
      rectangle_last = (rectangle == 2'd3);
    end
  end

  // Smooth: corners of mini-tile r. Sharp: sub-tile corners, then the centre.
  always_comb begin
    if (~head_sharp) begin
      x0 = {head_sub_tile[0], rectangle[0], 2'b00};
      y0 = {head_sub_tile[1], rectangle[1], 2'b00};
      x1 = {head_sub_tile[0], rectangle[0], 2'b11};
      y1 = {head_sub_tile[1], rectangle[1], 2'b11};
    end
    else if (~rectangle[0]) begin
      x0 = {head_sub_tile[0], 3'd0};
      y0 = {head_sub_tile[1], 3'd0};
      x1 = {head_sub_tile[0], 3'd7};
      y1 = {head_sub_tile[1], 3'd7};
    end
    else begin
      x0 = {head_sub_tile[0], 3'd3};
      y0 = {head_sub_tile[1], 3'd3};
      x1 = {head_sub_tile[0], 3'd4};
      y1 = {head_sub_tile[1], 3'd4};
    end
  end

  logic         issue_valid;
  logic         issue_end;
  logic         issue_last;
  logic [1:0]   issue_sub_tile;
  logic [1:0]   issue_rectangle;
  logic [126:0] issue_data;
  logic [15:0]  issue_x0;
  logic [15:0]  issue_x1;
  logic [15:0]  issue_y0;
  logic [15:0]  issue_y1;

  always_ff @(posedge clk) begin
    if (rst) begin
      rectangle <= 2'd0;
      issue_valid <= 1'b0;
    end
    else if (~stall_issue) begin
      if (queue_pop) begin
        rectangle <= 2'd0;
      end
      else if (feature_occupancy != 3'd0) begin
        rectangle <= rectangle + 2'd1;
      end
      issue_valid <= (feature_occupancy != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (~stall_issue) begin
      issue_end <= head_end;
      issue_last <= rectangle_last;
      issue_sub_tile <= head_sub_tile;
      issue_rectangle <= rectangle;
      issue_data <= head_data;
      issue_x0 <= sample_point(x0);
      issue_x1 <= sample_point(x1);
      issue_y0 <= sample_point(y0);
      issue_y1 <= sample_point(y1);
    end
  end

  // ---------------------------------------------------------------------------
  // Rectangle test and its companion delay line
  // ---------------------------------------------------------------------------

  logic [3:0] pass;

  rast_ctu_rect u_rect (
    .clk         (clk),
    .enable      (enable),
    .negated_x   (issue_data[15:0]),
    .negated_y   (issue_data[31:16]),
    .conic_a     (issue_data[47:32]),
    .conic_b     (issue_data[63:48]),
    .conic_c     (issue_data[79:64]),
    .log_opacity (issue_data[95:80]),
    .pixel_x0    (issue_x0),
    .pixel_x1    (issue_x1),
    .pixel_y0    (issue_y0),
    .pixel_y1    (issue_y1),
    .pass        (pass)
  );

  logic         delay_valid [1:10];
  logic         delay_end [1:10];
  logic         delay_last [1:10];
  logic [1:0]   delay_sub_tile [1:10];
  logic [1:0]   delay_rectangle [1:10];
  logic [126:0] delay_data [1:10];

  for (genvar stage = 1; stage <= 10; stage++) begin : g_delay
    logic         valid_in;
    logic         end_in;
    logic         last_in;
    logic [1:0]   sub_tile_in;
    logic [1:0]   rectangle_in;
    logic [126:0] data_in;

    if (stage == 1) begin : g_first
      assign valid_in = issue_valid;
      assign end_in = issue_end;
      assign last_in = issue_last;
      assign sub_tile_in = issue_sub_tile;
      assign rectangle_in = issue_rectangle;
      assign data_in = issue_data;
    end
    else begin : g_next
      assign valid_in = delay_valid[stage - 1];
      assign end_in = delay_end[stage - 1];
      assign last_in = delay_last[stage - 1];
      assign sub_tile_in = delay_sub_tile[stage - 1];
      assign rectangle_in = delay_rectangle[stage - 1];
      assign data_in = delay_data[stage - 1];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        delay_valid[stage] <= 1'b0;
      end
      else if (enable[stage]) begin
        delay_valid[stage] <= valid_in;
      end
    end

    always_ff @(posedge clk) begin
      if (enable[stage]) begin
        delay_end[stage] <= end_in;
        delay_last[stage] <= last_in;
        delay_sub_tile[stage] <= sub_tile_in;
        delay_rectangle[stage] <= rectangle_in;
        delay_data[stage] <= data_in;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Mask merge and push
  // ---------------------------------------------------------------------------

  // Sharp rectangles give pixel p to mini-tile p, smooth ones all to mini-tile r
  logic [3:0] rectangle_mask;
  logic [3:0] mask;
  logic [3:0] merged;
  logic [3:0] push;

  always_comb begin
    if (delay_data[10][126]) begin
      rectangle_mask = pass;
    end
    else begin
      rectangle_mask = {4{|pass}} & (4'b0001 << delay_rectangle[10]);
    end
  end

  assign merged = mask | rectangle_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      mask <= 4'd0;
      push <= 4'd0;
    end
    else if (~stall_push) begin
      if (~delay_valid[10]) begin
        push <= 4'd0;
      end
      else if (delay_end[10]) begin
        push <= 4'b1111;
      end
      else if (delay_last[10]) begin
        push <= merged;
        mask <= 4'd0;
      end
      else begin
        push <= 4'd0;
        mask <= merged;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~stall_push & delay_valid[10] & (delay_end[10] | delay_last[10])) begin
      fifo_record[137:130] <= 8'd0;
      fifo_record[129] <= delay_end[10] & (delay_sub_tile[10] == 2'd3);
      fifo_record[128] <= delay_end[10];
      fifo_record[127:126] <= delay_sub_tile[10];
      fifo_record[125:0] <= delay_end[10] ? {112'd0, delay_data[10][13:0]} : delay_data[10][125:0] ^ MEAN_SIGNS[125:0];
    end
  end

  // A held push must not repeat while the stall is up
  assign fifo_push = push & {4{~stall_push}};

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  logic pipeline_busy;

  always_comb begin
    pipeline_busy = issue_valid;
    for (int stage = 1; stage <= 10; stage++) begin
      pipeline_busy = pipeline_busy | delay_valid[stage];
    end
  end

  assign busy = bank_ready[read_bank] | index_done | token_valid[0] | token_valid[1] | (word_occupancy != 2'd0) | item_valid[0] | item_valid[1] | (feature_occupancy != 3'd0) | pipeline_busy | (|push);

endmodule
