module bnr_tap #(
  parameter int LANES = 8
) (
  input  logic             tck,
  input  logic             trst_n,
  input  logic             test_mode,
  input  logic             tms,
  input  logic             tdi,
  output logic             tdo,
  output logic             mbist_run,
  output logic             mbist_rise,
  input  logic             mbist_busy,
  input  logic             mbist_done,
  input  logic [LANES+3:0] macro_fail
);

  localparam int STATUS_BITS = LANES + 6;
  localparam logic [31:0] IDCODE_VALUE = 32'h1B4E_0001;
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;

  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] RUN_IDLE = 4'hC;
  localparam logic [3:0] UPDATE_IR = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] RESET = 4'hF;

  logic [3:0]             state;
  logic [3:0]             state_next;
  logic                   rst_sync_n;
  logic                   busy_seen;
  logic                   done_seen;
  logic                   done;
  logic [3:0]             instruction;
  logic [3:0]             instruction_shift;
  logic [3:0]             instruction_next;
  logic [31:0]            data_shift;
  logic [31:0]            data_next;
  logic [31:0]            data_shifted;
  logic [31:0]            capture_value;
  logic [STATUS_BITS-1:0] status;

  bnr_reset_sync u_reset_sync (
    .clk        (tck),
    .rst_n      (trst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // not cleared by trst_n, so that a capture after a TAP reset shows the pixel domain
  bnr_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     ({mbist_done, mbist_busy}),
    .q     ({done_seen, busy_seen})
  );

  // controller
  always_comb begin
    case (state)
      RESET: state_next = tms ? RESET : RUN_IDLE;
      RUN_IDLE: state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_IR: state_next = tms ? RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : RUN_IDLE;
      default: state_next = RESET;
    endcase
  end

  always_ff @(posedge tck or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      state <= RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_comb begin
    instruction_next = instruction_shift;
    if (state == CAPTURE_IR) begin
      instruction_next = 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_next = {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tck) begin
    instruction_shift <= instruction_next;
  end

  always_ff @(posedge tck or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      instruction <= IDCODE;
    end else if (state == RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // data registers
  // Fail flags cross without a synchronizer because they are stable whenever the synchronized DONE is 1. They
  // are cleared only when a test starts, so a pixel reset leaves them valid for the DONE still on its way here.
  assign done = done_seen && mbist_run;
  assign status = {macro_fail & {(LANES + 4){done}}, done, busy_seen};

  always_comb begin
    case (instruction)
      IDCODE: capture_value = IDCODE_VALUE;
      MBIST_CTRL: capture_value = {31'b0, mbist_run};
      MBIST_STATUS: capture_value = 32'(status);
      default: capture_value = '0;
    endcase
  end

  // one shift register serves every data register, with tdi entering at the top bit of the selected one
  always_comb begin
    data_shifted = {tdi, data_shift[31:1]};
    if (instruction == MBIST_STATUS) begin
      data_shifted[STATUS_BITS-1] = tdi;
    end else if (instruction != IDCODE) begin
      data_shifted[0] = tdi;
    end
  end

  always_comb begin
    data_next = data_shift;
    if (state == CAPTURE_DR) begin
      data_next = capture_value;
    end else if (state == SHIFT_DR) begin
      data_next = data_shifted;
    end
  end

  always_ff @(posedge tck) begin
    data_shift <= data_next;
  end

  always_ff @(posedge tck or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      mbist_run <= 1'b0;
    end else if (state == RESET) begin
      mbist_run <= 1'b0;
    end else if (state == UPDATE_DR && instruction == MBIST_CTRL) begin
      mbist_run <= data_shift[0];
    end
  end

  // A rise of RUN is kept until the pixel domain shows BUSY, so that a rise made while that domain is in
  // reset still starts a test, and a RUN left high through the reset does not.
  always_ff @(posedge tck or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      mbist_rise <= 1'b0;
    end else if (state == RESET) begin
      mbist_rise <= 1'b0;
    end else if (state == UPDATE_DR && instruction == MBIST_CTRL) begin
      mbist_rise <= data_shift[0] && (mbist_rise || !mbist_run);
    end else if (busy_seen) begin
      mbist_rise <= 1'b0;
    end
  end

  // tdo leaves a rising-edge register with the bit that a standard TAP drives after the next falling edge
  always_ff @(posedge tck or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      tdo <= 1'b0;
    end else if (state_next == SHIFT_DR) begin
      tdo <= data_next[0];
    end else if (state_next == SHIFT_IR) begin
      tdo <= instruction_next[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
