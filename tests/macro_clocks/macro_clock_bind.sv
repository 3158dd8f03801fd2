// Binds the macro clock monitor into every SRAM macro model.

// MACRO MODELS
// The ungated clock is taken at the design's clock port, which the driver
// names in MACRO_CLOCK_REFERENCE, and not in the wrapper, so a macro whose
// gate lies outside a wrapper is checked as well.
bind fakeram_256x128 mpr_macro_clock_monitor u_clock_monitor (
  .clk       (`MACRO_CLOCK_REFERENCE),
  .macro_clk (clk),
  .enable    (ce_in)
);

bind fakeram_256x64 mpr_macro_clock_monitor u_clock_monitor (
  .clk       (`MACRO_CLOCK_REFERENCE),
  .macro_clk (clk),
  .enable    (ce_in)
);

bind fakeram7_128x64 mpr_macro_clock_monitor u_clock_monitor (
  .clk       (`MACRO_CLOCK_REFERENCE),
  .macro_clk (clk),
  .enable    (ce_in)
);
