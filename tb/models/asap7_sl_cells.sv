// SLVT sequential cell models
module DFFHQNx1_ASAP7_75t_SL (
  input  logic CLK,
  input  logic D,
  output logic QN
);

  always_ff @(posedge CLK) begin
    QN <= ~D;
  end

endmodule

module DFFLQNx1_ASAP7_75t_SL (
  input  logic CLK,
  input  logic D,
  output logic QN
);

  always_ff @(negedge CLK) begin
    QN <= ~D;
  end

endmodule

module DFFHQx4_ASAP7_75t_SL (
  input  logic CLK,
  input  logic D,
  output logic Q
);

  always_ff @(posedge CLK) begin
    Q <= D;
  end

endmodule

module DFFASRHQNx1_ASAP7_75t_SL (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);

  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= ~D;
    end
  end

endmodule

module ICGx1_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
