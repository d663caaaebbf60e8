// Output clamps of a switched partition, one kit AND gate per bit on VDD_AO

module iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             iso_en,
  input  logic             test_mode,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic pass;

  assign pass = ~iso_en | test_mode;

  for (genvar index = 0; index < WIDTH; index++) begin : gen_clamp
    AND2x2_ASAP7_75t_R u_and (
      .A (data_in[index]),
      .B (pass),
      .Y (data_out[index])
    );
  end

endmodule
