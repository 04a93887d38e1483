// Shared widths, formats and register map of the merger.
package csm_pkg;

  // GEOMETRY
  localparam int LEN_W = 13;                  // chunk length in bytes
  localparam int LINE_W = 12;                 // line index within a frame
  localparam int SLICE_W = 3;                 // slice index within a line and link
  localparam int MIN_CHUNK_BYTES = 16;
  localparam int MAX_LINE_BYTES = 4096;       // chunk_bytes x slices, per link and line

  typedef struct packed {
    logic [LEN_W-1:0]   chunk_bytes;          // 16 to 4096
    logic [SLICE_W-1:0] last_slice;           // slices per link minus one
    logic [LINE_W-1:0]  last_line;            // active lines per frame minus one
  } geometry_t;

  localparam geometry_t GEOMETRY_RESET = {13'd512, 3'd1, 12'd31};

  // DSI PACKETS
  localparam logic [5:0] DT_VSS = 6'h01;
  localparam logic [5:0] DT_HSS = 6'h21;
  localparam logic [5:0] DT_COMPRESSED = 6'h0B;

  // DESKEW ENTRY
  // One 32-bit word of a link's byte stream with its side band. Entries with
  // no payload byte are never written, except the frame mark and the error
  // mark.
  localparam int TAG_W = 8;

  typedef struct packed {
    logic               frame;                // frame mark: data holds the frame's geometry
    logic               error;                // error mark: the link's frame is cut short here
    logic [TAG_W-1:0]   tag;                  // pair tag of a frame mark
    logic [3:0]         byte_valid;           // payload bytes of this word, contiguous
    logic               chunk_end;            // a chunk ends in this word
    logic [1:0]         end_byte;             // its last byte
    logic [LINE_W-1:0]  line;                 // line of the chunk that ends, else of the first byte
    logic [SLICE_W-1:0] slice;                // slice of that chunk
  } side_t;

  typedef struct packed {
    side_t       side;
    logic [31:0] data;
  } deskew_entry_t;

  // REORDER BUFFER ADDRESS
  // 1536 words of 64 bits in six banks. Word {row, pair, half} sits in bank
  // 2 * pair + half at address row, so a 128-bit read takes both banks of a pair.
  typedef struct packed {
    logic [7:0] row;
    logic [1:0] pair;                         // 0 to 2
    logic       half;
  } rob_addr_t;

  localparam int ROB_WORDS = 1536;
  localparam int ROB_COUNT_W = 11;

  typedef struct packed {
    logic [7:0] row;
    logic [1:0] pair;
  } rob_entry_t;

  // DESCRIPTOR
  // A frame descriptor carries the frame's geometry in line (last_line) and
  // slice (last_slice) and its pair tag in start.row. An error descriptor
  // has frame and length zero. A chunk is never shorter than 16 bytes.
  typedef struct packed {
    logic               frame;
    rob_addr_t          start;
    logic [2:0]         start_byte;           // first byte of the chunk within its start word
    logic [LEN_W-1:0]   length;
    logic [LINE_W-1:0]  line;
    logic [SLICE_W-1:0] slice;
    logic               more;                 // a piece: more of the chunk follows
  } descriptor_t;

  // PACKER INPUT
  // Bytes first_byte to last_byte of data belong to the stream.
  typedef struct packed {
    logic       drop;                         // ends an aborted frame without its partial word
    logic       frame_end;                    // last entry of the frame
    logic [3:0] first_byte;
    logic [3:0] last_byte;
  } pack_side_t;

  localparam int PACK_QUEUE = 6;              // packer input queue, credits of the merge

  // ABORT CAUSES
  localparam int CAUSE_W = 10;
  localparam int CAUSE_ROB_OVERFLOW_0 = 0;
  localparam int CAUSE_ROB_OVERFLOW_1 = 1;
  localparam int CAUSE_DESC_OVERFLOW_0 = 2;
  localparam int CAUSE_DESC_OVERFLOW_1 = 3;
  localparam int CAUSE_DESKEW_OVERFLOW_0 = 4;
  localparam int CAUSE_DESKEW_OVERFLOW_1 = 5;
  localparam int CAUSE_LINE_MISMATCH = 6;
  localparam int CAUSE_LOST_CHUNK = 7;
  localparam int CAUSE_FRAME_LAG = 8;
  localparam int CAUSE_CHUNK_LENGTH = 9;

  // FEC
  localparam int FEC_DATA_WORDS = 62;         // data words per codeword group

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_GEOM_CHUNK = 16'h0010;
  localparam logic [15:0] ADDR_GEOM_FRAME = 16'h0014;
  localparam logic [15:0] ADDR_GEOM_COMMIT = 16'h0018;
  localparam logic [15:0] ADDR_SLOT_LOW = 16'h0020;
  localparam logic [15:0] ADDR_SLOT_HIGH = 16'h0024;
  localparam logic [15:0] ADDR_SLOT_COMMIT = 16'h0028;
  localparam logic [15:0] ADDR_ABORT_CAUSE = 16'h0030;
  localparam logic [15:0] ADDR_ECC_FIXED_0 = 16'h0040;
  localparam logic [15:0] ADDR_ECC_FIXED_1 = 16'h0044;
  localparam logic [15:0] ADDR_ECC_FATAL_0 = 16'h0048;
  localparam logic [15:0] ADDR_ECC_FATAL_1 = 16'h004C;
  localparam logic [15:0] ADDR_CRC_ERROR_0 = 16'h0050;
  localparam logic [15:0] ADDR_CRC_ERROR_1 = 16'h0054;
  localparam logic [15:0] ADDR_FRAME_ABORTS = 16'h0058;
  localparam logic [15:0] ADDR_FRAMES_SENT = 16'h005C;
  localparam logic [15:0] ADDR_PEAK_ROB_0 = 16'h0060;
  localparam logic [15:0] ADDR_PEAK_ROB_1 = 16'h0064;
  localparam logic [15:0] ADDR_PEAK_DESC_0 = 16'h0068;
  localparam logic [15:0] ADDR_PEAK_DESC_1 = 16'h006C;

  localparam logic [31:0] ID_VALUE = 32'h4353_4D01;

endpackage
