// SRAM clearing after a core reset and on a usage clear command.
module mcp_init #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  usage_clear_start,
  input  logic                  pipeline_empty,
  output logic                  init_busy,
  output logic                  clear_busy,
  output logic                  issue_hold,
  output logic                  bypass_flush,

  // Clear controls of the SRAM pins of each lane
  output logic [LANES-1:0]      lane_clear_valid,
  output logic [LANES-1:0][6:0] lane_clear_row,
  output logic [LANES-1:0]      lane_clear_reach
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_INIT,    // all 16 SRAMs after reset
    PHASE_HOLD,    // issue stopped, first cycle
    PHASE_SETTLE,  // issue stopped, second cycle
    PHASE_DRAIN,   // wait for the last usage write
    PHASE_CLEAR    // usage SRAMs only
  } phase_t;

  phase_t     phase;
  phase_t     next_phase;
  logic       clear_valid;
  logic [6:0] clear_row;
  logic [6:0] next_row;
  logic       last_row;

  assign last_row = clear_valid && clear_row == 7'd127;

  // A header accepted in the cycle the hold rises is still issued, one cycle
  // later. The drain check starts two cycles after the hold so that such a
  // header is already counted in pipeline_empty.
  always_comb begin
    next_phase = phase;
    case (phase)
      PHASE_IDLE: begin
        if (usage_clear_start) begin
          next_phase = PHASE_HOLD;
        end
      end
      PHASE_INIT,
      PHASE_CLEAR: begin
        if (last_row) begin
          next_phase = PHASE_IDLE;
        end
      end
      PHASE_HOLD: next_phase = PHASE_SETTLE;
      PHASE_SETTLE: next_phase = PHASE_DRAIN;
      PHASE_DRAIN: begin
        if (pipeline_empty) begin
          next_phase = PHASE_CLEAR;
        end
      end
      default: next_phase = PHASE_IDLE;
    endcase
  end

  // Every output comes from its own register, because the busy levels cross to
  // the APB side and must not glitch.
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_INIT;
      init_busy <= 1'b1;
      clear_busy <= 1'b0;
      issue_hold <= 1'b1;
      clear_valid <= 1'b0;
      bypass_flush <= 1'b0;
    end else begin
      phase <= next_phase;
      init_busy <= next_phase == PHASE_INIT;
      clear_busy <= next_phase != PHASE_IDLE && next_phase != PHASE_INIT;
      issue_hold <= next_phase != PHASE_IDLE;
      clear_valid <= next_phase == PHASE_INIT || next_phase == PHASE_CLEAR;
      bypass_flush <= next_phase == PHASE_CLEAR;
    end
  end

  // ROW COUNTER
  // Wraps to 0 after row 127, ready for the next clear.
  assign next_row = clear_valid ? clear_row + 7'd1 : clear_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_row <= '0;
    end else begin
      clear_row <= next_row;
    end
  end

  // LANE COPIES
  // The clear flags and the row drive the SRAM pins of every lane across the
  // die, so each lane gets its own copies. They load the same next values
  // with the same resets as the originals, so they never differ from them.
  logic [LANES-1:0] clear_valid_lane;
  logic [LANES-1:0] init_busy_lane;
  logic [6:0]       clear_row_lane [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        clear_valid_lane[lane] <= 1'b0;
        init_busy_lane[lane]   <= 1'b1;
        clear_row_lane[lane]   <= '0;
      end else begin
        clear_valid_lane[lane] <= next_phase == PHASE_INIT || next_phase == PHASE_CLEAR;
        init_busy_lane[lane]   <= next_phase == PHASE_INIT;
        clear_row_lane[lane]   <= next_row;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_clear_row[lane] = clear_row_lane[lane];
    end
  end

  assign lane_clear_valid = clear_valid_lane;
  assign lane_clear_reach = init_busy_lane;

endmodule
