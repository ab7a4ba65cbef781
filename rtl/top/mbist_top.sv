module mbist_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mbist_request,
  output logic         mbist_done,
  output logic         mbist_busy,
  output logic [13:0]  mbist_fail,
  output logic [15:0]  mbist_cycles,
  output logic         mbist_hold,
  input  logic         core_idle,
  input  logic         table_ready,
  output logic         sweep_request,
  output logic [3:0]   lane_bist_start,
  input  logic [3:0]   lane_bist_done,
  input  logic [7:0]   lane_bist_fail,
  output logic         mbist_sel,
  output logic         mbist_ce,
  output logic         mbist_we,
  output logic [7:0]   mbist_addr,
  output logic         mbist_data,
  input  logic [255:0] mbist_rdata_key0,
  input  logic [255:0] mbist_rdata_key1,
  input  logic [63:0]  mbist_rdata_seq0,
  input  logic [63:0]  mbist_rdata_seq1,
  input  logic [63:0]  mbist_rdata_config0,
  input  logic [63:0]  mbist_rdata_config1
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    MARCH,
    FINISH,
    SWEEP
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        start;
  logic [2:0]  element;
  logic        second;
  logic [7:0]  address;
  logic        two_ops;
  logic        down;
  logic        turn;
  logic        op_write;
  logic        op_data;
  logic        last_address;
  logic        element_end;
  logic        last_op;
  logic [7:0]  address_step;
  logic [4:0]  read_stage;
  logic [4:0]  expect_stage;
  logic [5:0]  any_one;
  logic [5:0]  all_one;
  logic [5:0]  mismatch;
  logic        drained;
  logic        idle_q;
  logic [3:0]  lane_done_q;
  logic [7:0]  lane_fail_q;
  logic        collected;

  sync_bit u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (mbist_request),
    .data_out (request_sync)
  );

  assign start = state == IDLE && request_sync && table_ready;

  // march c- element table
  assign two_ops      = element != 3'd0 && element != 3'd5;
  assign down         = element == 3'd3 || element == 3'd4;
  assign turn         = element == 3'd2 || element == 3'd4;
  assign op_write     = element == 3'd0 || second;
  assign op_data      = (element == 3'd2 || element == 3'd4) != second;
  assign last_address = down ? address == 8'd0 : address == 8'd255;
  assign element_end  = last_address && (second || !two_ops);
  assign last_op      = element == 3'd5 && element_end;
  assign address_step = down ? address - 8'd1 : address + 8'd1;

  assign drained   = read_stage == 5'd0;
  assign collected = drained && &lane_done_q;

  // lane results cross the die from the corners, so they are registered here
  // before any logic uses them
  always_ff @(posedge clk) begin
    idle_q      <= core_idle;
    lane_done_q <= lane_bist_done;
    lane_fail_q <= lane_bist_fail;
  end

  // run sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      mbist_done      <= 1'b0;
      mbist_busy      <= 1'b0;
      mbist_hold      <= 1'b0;
      mbist_sel       <= 1'b0;
      mbist_ce        <= 1'b0;
      sweep_request   <= 1'b0;
      lane_bist_start <= '0;
      read_stage      <= '0;
    end else begin
      read_stage      <= {read_stage[3:0], state == MARCH && !op_write};
      lane_bist_start <= '0;
      sweep_request   <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state      <= HOLD;
            mbist_done <= 1'b0;
            mbist_busy <= 1'b1;
            mbist_hold <= 1'b1;
          end
        end
        HOLD: begin
          if (mbist_cycles[3] && idle_q)
            state <= MARCH;
        end
        MARCH: begin
          mbist_sel <= 1'b1;
          mbist_ce  <= 1'b1;
          if (mbist_cycles == 16'd0)
            lane_bist_start <= '1;
          if (last_op)
            state <= FINISH;
        end
        FINISH: begin
          mbist_sel <= 1'b0;
          mbist_ce  <= 1'b0;
          if (collected) begin
            state         <= SWEEP;
            sweep_request <= 1'b1;
          end
        end
        SWEEP: begin
          // the hold ends with the sweep, but busy stays up until the tap has
          // dropped its request, so that a request held while tck is stopped
          // starts one run, not many
          if (table_ready && !sweep_request)
            mbist_hold <= 1'b0;
          if (table_ready && !sweep_request && !request_sync) begin
            state      <= IDLE;
            mbist_done <= 1'b1;
            mbist_busy <= 1'b0;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // the first eight cycles of HOLD are counted here before core_idle is
  // trusted, because core_idle may lag a lookup that started as hold rose
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (start)
          mbist_cycles <= '0;
      end
      HOLD: begin
        if (mbist_cycles[3] && idle_q)
          mbist_cycles <= '0;
        else if (!mbist_cycles[3])
          mbist_cycles <= mbist_cycles + 16'd1;
      end
      MARCH: mbist_cycles <= mbist_cycles + 16'd1;
      FINISH: begin
        if (!collected)
          mbist_cycles <= mbist_cycles + 16'd1;
      end
      default: ;
    endcase
  end

  // address sequencer
  always_ff @(posedge clk) begin
    if (state != MARCH) begin
      element <= 3'd0;
      second  <= 1'b0;
      address <= 8'd0;
    end else if (two_ops && !second) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      if (element_end)
        element <= element + 3'd1;
      if (!(element_end && turn))
        address <= address_step;
    end
  end

  // operation registers
  always_ff @(posedge clk) begin
    mbist_we     <= op_write;
    mbist_data   <= op_data;
    mbist_addr   <= address;
    expect_stage <= {expect_stage[3:0], op_data};
  end

  // compare, three cycles after issue
  always_ff @(posedge clk) begin
    any_one <= {|mbist_rdata_config1, |mbist_rdata_config0, |mbist_rdata_seq1,
                |mbist_rdata_seq0, |mbist_rdata_key1, |mbist_rdata_key0};
    all_one <= {&mbist_rdata_config1, &mbist_rdata_config0, &mbist_rdata_seq1,
                &mbist_rdata_seq0, &mbist_rdata_key1, &mbist_rdata_key0};
  end

  assign mismatch = {6{read_stage[4]}} & (expect_stage[4] ? ~all_one : any_one);

  // fail bits
  always_ff @(posedge clk) begin
    if (start)
      mbist_fail <= '0;
    else begin
      mbist_fail[13:8] <= mbist_fail[13:8] | mismatch;
      if (state == FINISH && collected)
        mbist_fail[7:0] <= lane_fail_q;
    end
  end

endmodule
