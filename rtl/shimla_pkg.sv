// Sizes and field layouts shared by the renderer's units.
package shimla_pkg;

  // SIZING
  localparam int ROWS_PER_CYCLE = 4;                 // footprint rows a lane weights each cycle, 2 to 4
  localparam int PATHS = 2 * ROWS_PER_CYCLE;         // request paths a lane
  localparam int LANES = 4;
  localparam int BANK_MACROS = 4;
  localparam int PORTS = LANES * BANK_MACROS;        // bank ports on the die
  localparam int SLOTS = LANES * PATHS;              // crossbar input slots

  // GEOMETRY
  localparam int BEATS_PER_LINE = 512;
  localparam int GROUPS = 512;                       // 4-pixel column groups a row
  localparam int COLUMNS = 2048;
  localparam int WINDOW_ROWS = 8;

  // FIELD WIDTHS
  localparam int PORT_W = 4;
  localparam int ADDR_W = 8;
  localparam int WORD_W = 32;
  localparam int TAG_W = 7;                          // dot order: beat sequence mod 64, then nozzle half
  localparam int LINE_TAG_W = 2;                     // print line mod 4
  localparam int LINES_W = 16;                       // print lines of a page

  // CONFIGURATION BUS TABLE SELECT
  localparam logic [1:0] TABLE_NOZZLE = 2'd0;
  localparam logic [1:0] TABLE_PROFILE_LOW = 2'd1;   // footprint rows 0 and 1
  localparam logic [1:0] TABLE_PROFILE_HIGH = 2'd2;  // footprint rows 2 and 3

endpackage
