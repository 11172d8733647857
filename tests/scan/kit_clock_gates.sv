// Models of the kit's integrated clock gates, which the cell models read from Liberty leave out:
// a latch open while CLK is low holds ENA | SE, and GCLK is CLK and the latch
`define KIT_CLOCK_GATE(name) \
module name (input logic CLK, input logic ENA, input logic SE, output logic GCLK); \
  logic enable_latch; \
  always_latch if (!CLK) enable_latch = ENA | SE; \
  assign GCLK = CLK & enable_latch; \
endmodule

`KIT_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`KIT_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`KIT_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`KIT_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`KIT_CLOCK_GATE(ICGx5_ASAP7_75t_L)
`KIT_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`KIT_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`KIT_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`KIT_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`KIT_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`KIT_CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`KIT_CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`KIT_CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`KIT_CLOCK_GATE(ICGx5_ASAP7_75t_SL)
