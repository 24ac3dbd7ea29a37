// Shared sizes, field layout and configuration of the SIC detector.
package sic_pkg;

  // MATCHED FILTER POOL
  localparam int MF_MACS = 3;                     // accepted 3 to 6

  // FIELD AND PASS
  localparam int FIELD_CHIPS = 367;
  localparam int DATA_CHIPS = 352;
  localparam int SYMBOLS = 22;
  localparam int SIGNATURE_CHIPS = 31;
  localparam int TAP_WORDS = 512;

  // OUTPUT BEATS
  localparam logic [4:0] ERROR_INDEX = 5'd30;
  localparam logic [4:0] EMPTY_INDEX = 5'd31;
  localparam int OUTPUT_QUEUE = 2;                // entries behind the output register

  // CONFIGURATION
  typedef struct packed {
    logic [15:0] code_en;
    logic [47:0] code_map;                        // user of code c in 3c+2:3c
    logic [15:0] scramble;
    logic [3:0]  sig_shift;
    logic [3:0]  regen_shift;
    logic [4:0]  soft_shift;
  } sic_cfg_t;

endpackage
