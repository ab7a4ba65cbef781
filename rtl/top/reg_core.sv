module reg_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         access_request,
  input  logic         access_write,
  input  logic [11:0]  access_address,
  input  logic [31:0]  access_wdata,
  output logic         access_ack,
  output logic [31:0]  access_rdata,
  input  logic         table_ready,
  output logic         commit_valid,
  output logic [8:0]   commit_flow,
  output logic [255:0] commit_key,
  output logic [63:0]  commit_seq,
  output logic [63:0]  commit_config,
  input  logic         commit_done,
  output logic         read_valid,
  output logic [8:0]   read_flow,
  input  logic         read_done,
  input  logic [63:0]  read_seq,
  input  logic [63:0]  read_config,
  input  logic         drop_pulse,
  input  logic         record_pulse
);

  localparam logic [11:0] ADDR_COMMIT       = 12'h010;
  localparam logic [11:0] ADDR_STATUS       = 12'h011;
  localparam logic [11:0] ADDR_COMMIT_COUNT = 12'h012;
  localparam logic [11:0] ADDR_REFUSE_COUNT = 12'h013;
  localparam logic [11:0] ADDR_DROP_COUNT   = 12'h014;
  localparam logic [11:0] ADDR_RECORD_COUNT = 12'h015;
  localparam logic [11:0] ADDR_FLOW_SELECT  = 12'h018;
  localparam logic [11:0] ADDR_FLOW_SEQ_LO  = 12'h019;
  localparam logic [11:0] ADDR_FLOW_SEQ_HI  = 12'h01A;
  localparam logic [11:0] ADDR_FLOW_CFG_LO  = 12'h01B;
  localparam logic [11:0] ADDR_FLOW_CFG_HI  = 12'h01C;
  localparam logic [11:0] ADDR_ID           = 12'h0FF;
  localparam logic [31:0] ID_VALUE          = 32'h47534F01;
  localparam logic [15:0] MAX_RECORD_SIZE   = 16'd1968;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    COMMIT,
    SELECT,
    ACK
  } state_t;

  state_t       state;
  logic         request_sync;
  logic         lost;
  logic         issued;
  logic         cap_write;
  logic [11:0]  cap_address;
  logic [31:0]  cap_wdata;
  logic [11:0]  mask;
  logic [2:0]   refusal;
  logic [31:0]  commit_count;
  logic [31:0]  refuse_count;
  logic [31:0]  drop_count;
  logic [31:0]  record_count;
  logic         drop_seen;
  logic         record_seen;
  logic         commit_accepted;
  logic         commit_refused;
  logic [383:0] stage_bits;
  logic [11:0]  stage_load;
  logic [63:0]  flow_seq;
  logic [63:0]  flow_config;
  logic         flow_load;
  logic         flow_gated_clk;
  logic         is_stage;
  logic         is_commit;
  logic         is_select;
  logic         missing;
  logic         bad_size;
  logic         refuse;
  logic         long_access;
  logic         operation_done;
  logic         still_wanted;
  logic [31:0]  status;
  logic [31:0]  read_word;

  // left out of the core reset, so that an access kept through the reset
  // still sees its request fall
  sync_bit u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (access_request),
    .data_out (request_sync)
  );

  // capture of the held access
  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync) begin
      cap_write   <= access_write;
      cap_address <= access_address;
      cap_wdata   <= access_wdata;
    end
  end

  // decode
  assign is_stage  = cap_address < 12'd12;
  assign is_commit = cap_address == ADDR_COMMIT;
  assign is_select = cap_address == ADDR_FLOW_SELECT;

  assign commit_key    = stage_bits[255:0];
  assign commit_seq    = stage_bits[319:256];
  assign commit_config = stage_bits[383:320];
  assign commit_flow   = cap_wdata[8:0];
  assign read_flow     = cap_wdata[8:0];

  // refusal rules
  assign missing  = !(&mask);
  assign bad_size = commit_config[48] && (commit_config[47:32] == 16'd0 || commit_config[47:32] > MAX_RECORD_SIZE);
  assign refuse   = missing || bad_size;

  assign long_access = cap_write && ((is_commit && !refuse) || is_select);

  always_comb begin
    case (state)
      DECODE:  operation_done = !long_access;
      COMMIT:  operation_done = commit_done;
      SELECT:  operation_done = read_done;
      default: operation_done = 1'b0;
    endcase
  end

  // an access whose request fell while it ran belongs to a reset front end,
  // so it ends without an acknowledge
  assign still_wanted = request_sync && !lost;

  // flow table requests
  // no commit is issued in the cycle before the reset acts, because the flow
  // table clears commit_done at that edge and the write would go unseen
  assign commit_valid = state == COMMIT && (issued || table_ready) && rst_n;
  assign read_valid   = state == SELECT && (issued || table_ready);

  // access sequence
  // a core reset keeps an acknowledged access, or a commit whose bank write is
  // done, in ACK until the request falls. Any other access is dropped and is
  // taken again from the held request after the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost   <= 1'b0;
      issued <= 1'b0;
      if ((state == ACK && request_sync) || (state == COMMIT && commit_done && still_wanted)) begin
        state      <= ACK;
        access_ack <= 1'b1;
      end else begin
        state      <= IDLE;
        access_ack <= 1'b0;
      end
    end else begin
      issued <= (commit_valid || read_valid) && !operation_done;
      case (state)
        IDLE: begin
          lost <= 1'b0;
          if (request_sync)
            state <= DECODE;
        end
        DECODE, COMMIT, SELECT: begin
          if (!request_sync)
            lost <= 1'b1;
          if (operation_done && still_wanted) begin
            state      <= ACK;
            access_ack <= 1'b1;
          end else if (operation_done) begin
            state <= IDLE;
          end else if (state == DECODE && is_commit) begin
            state <= COMMIT;
          end else if (state == DECODE) begin
            state <= SELECT;
          end
        end
        ACK: begin
          if (!request_sync) begin
            state      <= IDLE;
            access_ack <= 1'b0;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // mask and refusal flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask    <= '0;
      refusal <= '0;
    end else if (commit_accepted) begin
      mask    <= '0;
      refusal <= '0;
    end else if (state == DECODE && cap_write) begin
      if (is_stage)
        mask[cap_address[3:0]] <= 1'b1;
      if (is_commit && refuse)
        refusal <= {bad_size, missing, 1'b1};
    end
  end

  // staging words
  for (genvar word = 0; word < 12; word++) begin : g_stage
    logic        gated_clk;
    logic [31:0] word_q;

    assign stage_load[word] = state == DECODE && cap_write && cap_address == 12'(word);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[word] || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n)
        word_q <= '0;
      else
        word_q <= cap_wdata;
    end

    assign stage_bits[32*word +: 32] = word_q;
  end

  // flow read-back
  assign flow_load = state == SELECT && read_done;

  clock_gate u_flow_gate (
    .clk         (clk),
    .enable      (flow_load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (flow_gated_clk)
  );

  always_ff @(posedge flow_gated_clk) begin
    if (!rst_n) begin
      flow_seq    <= '0;
      flow_config <= '0;
    end else begin
      flow_seq    <= read_seq;
      flow_config <= read_config;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_seen   <= 1'b0;
      record_seen <= 1'b0;
    end else begin
      drop_seen   <= drop_pulse;
      record_seen <= record_pulse;
    end
  end

  assign commit_accepted = state == COMMIT && commit_done;
  assign commit_refused  = state == DECODE && cap_write && is_commit && refuse;

  reg_counter u_commit_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (commit_accepted),
    .count     (commit_count)
  );

  reg_counter u_refuse_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (commit_refused),
    .count     (refuse_count)
  );

  reg_counter u_drop_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (drop_seen),
    .count     (drop_count)
  );

  reg_counter u_record_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (record_seen),
    .count     (record_count)
  );

  // read data
  assign status = {11'd0, table_ready, 1'b0, refusal, 4'd0, mask};

  always_comb begin
    case (cap_address)
      ADDR_STATUS:       read_word = status;
      ADDR_COMMIT_COUNT: read_word = commit_count;
      ADDR_REFUSE_COUNT: read_word = refuse_count;
      ADDR_DROP_COUNT:   read_word = drop_count;
      ADDR_RECORD_COUNT: read_word = record_count;
      ADDR_FLOW_SEQ_LO:  read_word = flow_seq[31:0];
      ADDR_FLOW_SEQ_HI:  read_word = flow_seq[63:32];
      ADDR_FLOW_CFG_LO:  read_word = flow_config[31:0];
      ADDR_FLOW_CFG_HI:  read_word = flow_config[63:32];
      ADDR_ID:           read_word = ID_VALUE;
      default:           read_word = 32'd0;
    endcase
  end

  // held while access_ack is high; no reset, so that a core reset never
  // changes it under the front end's capture
  always_ff @(posedge clk) begin
    if (state == DECODE)
      access_rdata <= read_word;
  end

endmodule
