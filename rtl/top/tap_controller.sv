module tap_controller (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  output logic        mbist_request,
  input  logic        mbist_done,
  input  logic        mbist_busy,
  input  logic [13:0] mbist_fail,
  input  logic [15:0] mbist_cycles
);

  localparam logic [3:0]  IR_IDCODE       = 4'h1;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'h8;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'h9;
  localparam logic [31:0] IDCODE_VALUE    = 32'h16550001;

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [31:0] dr_capture;
  logic        long_dr;
  logic        mbist_ctrl;
  logic        done_sync;
  logic        busy_sync;
  logic        status_valid;
  logic [31:0] status;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR)
      ir_shift <= 4'b0001;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      ir <= IR_IDCODE;
    else if (state == TEST_LOGIC_RESET)
      ir <= IR_IDCODE;
    else if (state == UPDATE_IR)
      ir <= ir_shift;
  end

  // the fail bits and cycle count from core_clk are taken only while done
  // is set, no run is busy and no start is pending, when they stand still
  sync_bit u_done_sync (
    .clk      (tck),
    .rst_n    (1'b1),
    .data_in  (mbist_done),
    .data_out (done_sync)
  );

  sync_bit u_busy_sync (
    .clk      (tck),
    .rst_n    (1'b1),
    .data_in  (mbist_busy),
    .data_out (busy_sync)
  );

  assign status_valid = done_sync && !busy_sync && !mbist_request;
  assign status[31:2] = status_valid ? {mbist_cycles, mbist_fail} : 30'd0;
  assign status[1]    = busy_sync || mbist_request;
  assign status[0]    = status_valid;

  // data registers
  always_comb begin
    case (ir)
      IR_IDCODE:       dr_capture = IDCODE_VALUE;
      IR_MBIST_STATUS: dr_capture = status;
      IR_MBIST_CTRL:   dr_capture = {31'd0, mbist_ctrl};
      default:         dr_capture = 32'd0;
    endcase
  end

  assign long_dr = ir == IR_IDCODE || ir == IR_MBIST_STATUS;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR)
      dr_shift <= dr_capture;
    else if (state == SHIFT_DR && long_dr)
      dr_shift <= {tdi, dr_shift[31:1]};
    else if (state == SHIFT_DR)
      dr_shift[0] <= tdi;
  end

  // mbist control and start request
  // these take the falling edge of tck in Update-DR, as 1149.1 asks, so that
  // a start reaches the core even when tck stops right after that edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_ctrl    <= 1'b0;
      mbist_request <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_ctrl    <= 1'b0;
      mbist_request <= 1'b0;
    end else if (state == UPDATE_DR && ir == IR_MBIST_CTRL) begin
      mbist_ctrl <= dr_shift[0];
      if (!mbist_ctrl && dr_shift[0])
        mbist_request <= 1'b1;
      else if (busy_sync)
        mbist_request <= 1'b0;
    end else if (busy_sync) begin
      mbist_request <= 1'b0;
    end
  end

  // test data out
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo    <= state == SHIFT_IR ? ir_shift[0] : (state == SHIFT_DR && dr_shift[0]);
      tdo_en <= state == SHIFT_IR || state == SHIFT_DR;
    end
  end

endmodule
