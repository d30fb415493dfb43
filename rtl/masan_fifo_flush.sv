// Flush handshake of one side of a two-clock FIFO.
module masan_fifo_flush (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       flush,              // one-cycle request, acts as a reset of this side
  input  logic [1:0] far_state,          // state of the other side, synchronized and registered
  output logic [1:0] state,              // Gray sequence RUN, BLOCK, CLEAR, DONE
  output logic       blocked,
  output logic       clear               // zero the pointers in this cycle
);

  localparam logic [1:0] RUN   = 2'b00;
  localparam logic [1:0] BLOCK = 2'b01;
  localparam logic [1:0] CLEAR = 2'b11;
  localparam logic [1:0] DONE  = 2'b10;

  logic restart;                         // on the way back to BLOCK by CLEAR

  // STATE
  // A forced return from DONE passes through CLEAR so that only one bit of
  // the state changes at a time for the far side's synchronizer.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      state <= (state == DONE) ? CLEAR : BLOCK;
      restart <= (state == DONE);
    end else if (restart) begin
      state <= BLOCK;
      restart <= 1'b0;
    end else begin
      case (state)
        RUN: begin
          if (far_state == BLOCK) begin
            state <= BLOCK;
          end
        end
        BLOCK: begin
          if (far_state != RUN) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          if (far_state == CLEAR || far_state == DONE) begin
            state <= DONE;
          end
        end
        default: begin
          if (far_state == BLOCK) begin
            state <= CLEAR;
            restart <= 1'b1;
          end else if (far_state == DONE || far_state == RUN) begin
            state <= RUN;
          end
        end
      endcase
    end
  end

  // OUTPUTS
  // The pointers are cleared on entry to CLEAR, one cycle before the far
  // side can see DONE, so the far side never sees DONE ahead of the zero.
  assign blocked = (state != RUN);
  assign clear = rst_n && !flush && !restart && (state == BLOCK) && (far_state != RUN);

endmodule
