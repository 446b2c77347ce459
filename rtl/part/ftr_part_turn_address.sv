// Corner turn and boundary-row exchange.
// A turn runs 576 slots of two words. The read class alternates every cycle, the destination
// rotates every two cycles, and the five-cycle exchange delay lands each word in the class that
// is not being read. The first 288 cycles move the words whose window index is below 128, so the
// new layout overwrites only words already sent. Partitions 1 and 3 own one column pair whose two
// columns have equal parity; those words travel one a cycle in the slots 32 to 35 of each group.
// The boundary exchange sends local row 0 to the partition above and stores the row arriving
// from the partition below as local row 16, two words a cycle.
module ftr_part_turn_address (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             boundary,
  input  logic             forward,
  input  logic [1:0]       part,
  input  logic [1:0]       segment,
  output logic [3:0]       rd_en,
  output logic [3:0][8:0]  rd_addr,
  output logic             xo_valid,
  output logic [1:0]       xo_dest,
  output logic [1:0]       xo_bank0,
  output logic [1:0]       xo_bank1,
  input  logic             xi_valid,
  output logic [3:0]       wr_en,
  output logic [3:0][8:0]  wr_addr,
  output logic [3:0][2:0]  wr_sel,
  output logic             finish
);

  import ftr_part_pkg::*;

  localparam int EXCHANGE_DELAY = 5;

  // Slot counters: {half, group (0..35), rotation, class}. The write side runs the same
  // sequence five cycles behind.
  logic       read_active;
  logic       read_half;
  logic [5:0] read_group;
  logic [2:0] read_low;
  logic       write_active;
  logic       write_half;
  logic [5:0] write_group;
  logic [2:0] write_low;
  logic [2:0] delay;
  logic       delaying;
  logic       read_last;
  logic       write_last;

  assign read_last  = boundary ? ({read_group, read_low} == 9'd31) : (read_half && read_group == 6'd35 && read_low == 3'd7);
  assign write_last = boundary ? ({write_group, write_low} == 9'd31) : (write_half && write_group == 6'd35 && write_low == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active  <= 1'b0;
      read_half    <= 1'b0;
      read_group   <= '0;
      read_low     <= '0;
      write_active <= 1'b0;
      write_half   <= 1'b0;
      write_group  <= '0;
      write_low    <= '0;
      delaying     <= 1'b0;
      delay        <= '0;
    end else begin
      if (start) begin
        read_active <= 1'b1;
        read_half   <= 1'b0;
        read_group  <= '0;
        read_low    <= '0;
        delaying    <= 1'b1;
        delay       <= 3'(EXCHANGE_DELAY - 1);
      end else if (read_active) begin
        read_low <= read_low + 3'd1;
        if (read_low == 3'd7) begin
          if (!boundary && read_group == 6'd35) begin
            read_group <= '0;
            read_half  <= 1'b1;
          end else begin
            read_group <= read_group + 6'd1;
          end
        end
        if (read_last) begin
          read_active <= 1'b0;
        end
      end

      if (delaying) begin
        delay <= delay - 3'd1;
        if (delay == 3'd0) begin
          delaying     <= 1'b0;
          write_active <= 1'b1;
          write_half   <= 1'b0;
          write_group  <= '0;
          write_low    <= '0;
        end
      end else if (write_active) begin
        write_low <= write_low + 3'd1;
        if (write_low == 3'd7) begin
          if (!boundary && write_group == 6'd35) begin
            write_group <= '0;
            write_half  <= 1'b1;
          end else begin
            write_group <= write_group + 6'd1;
          end
        end
        if (write_last) begin
          write_active <= 1'b0;
        end
      end
    end
  end

  assign finish = write_active && write_last;

  // One slot: which words travel between source and destination, as (y, local column) of
  // the partition that owns the columns.
  typedef struct packed {
    logic       a_valid;
    logic       b_valid;
    logic [5:0] a_y;
    logic [3:0] a_column;
    logic [5:0] b_y;
    logic [3:0] b_column;
  } slot_t;

  function automatic slot_t decode_slot(input logic half, input logic [5:0] group, input logic class_bit,
                                        input logic [1:0] owner, input logic [1:0] row_group);
    slot_t slot;
    logic  y2;
    logic  y0;
    logic  negative;
    logic  odd_pair;
    odd_pair = owner[0];
    if (!group[5]) begin
      y2       = group[4];
      y0       = group[3];
      negative = y0 ^ class_bit;
      slot.a_valid  = 1'b1;
      slot.a_y      = {row_group, half, y2, 1'b0, y0};
      slot.a_column = {group[2:1], group[0], negative};
      slot.b_valid  = !(odd_pair && negative && group[2:1] == 2'b00);
      slot.b_y      = slot.a_y ^ 6'd2;
      slot.b_column = slot.a_column ^ 4'd2;
    end else begin
      y2 = group[1];
      y0 = class_bit ^ 1'b1;
      slot.a_valid  = 1'b0;
      slot.a_y      = {row_group, half, y2, 1'b0, y0};
      slot.a_column = {2'b00, group[0], 1'b1};
      slot.b_valid  = odd_pair && (group[5:2] == 4'b1000);
      slot.b_y      = slot.a_y ^ 6'd2;
      slot.b_column = slot.a_column ^ 4'd2;
    end
    return slot;
  endfunction

  // read side: this partition is the source
  logic [1:0] read_rotation;
  logic [1:0] read_dest;
  logic [1:0] read_owner;
  logic [1:0] read_row_group;
  slot_t      read_slot;

  assign read_rotation  = read_low[2:1];
  assign read_dest      = part + read_rotation;
  assign read_owner     = forward ? read_dest : part;
  assign read_row_group = forward ? part : read_dest;
  assign read_slot      = decode_slot(read_half, read_group, read_low[0], read_owner, read_row_group);

  // write side: this partition is the destination
  logic [1:0] write_rotation;
  logic [1:0] write_source;
  logic [1:0] write_owner;
  logic [1:0] write_row_group;
  slot_t      write_slot;

  assign write_rotation  = write_low[2:1];
  assign write_source    = part - write_rotation;
  assign write_owner     = forward ? part : write_source;
  assign write_row_group = forward ? write_source : part;
  assign write_slot      = decode_slot(write_half, write_group, write_low[0], write_owner, write_row_group);

  // Location of a word in row layout (rows of the row group) or column layout (columns of
  // the owner), and its member there.
  typedef struct packed {
    logic [1:0] bank;
    logic [8:0] address;
  } location_t;

  function automatic location_t row_location(input logic [5:0] y, input logic [5:0] x, input logic [1:0] window);
    location_t location;
    location.bank    = row_bank({1'b0, y[3:0]}, x);
    location.address = physical(window, row_index({1'b0, y[3:0]}, x));
    return location;
  endfunction

  function automatic location_t column_location(input logic [3:0] column, input logic [5:0] y, input logic [1:0] window);
    location_t location;
    location.bank    = column_bank(column, y);
    location.address = physical(window, column_index(column, y));
    return location;
  endfunction

  logic [1:0]  new_segment;
  logic [5:0]  read_a_x;
  logic [5:0]  read_b_x;
  logic [5:0]  write_a_x;
  logic [5:0]  write_b_x;
  location_t   read_a;
  location_t   read_b;
  location_t   write_a;
  location_t   write_b;
  logic        read_a_member;
  logic        write_a_to_one;

  assign new_segment = segment_after_turn(segment);
  assign read_a_x    = column_position(read_owner, read_slot.a_column);
  assign read_b_x    = column_position(read_owner, read_slot.b_column);
  assign write_a_x   = column_position(write_owner, write_slot.a_column);
  assign write_b_x   = column_position(write_owner, write_slot.b_column);

  // boundary row words: x = {pair, 0, class} and {pair, 1, class}
  logic [5:0] read_edge_x;
  logic [5:0] write_edge_x;

  assign read_edge_x  = {read_group[1:0], read_low[2:1], 1'b0, read_low[0]};
  assign write_edge_x = {write_group[1:0], write_low[2:1], 1'b0, write_low[0]};

  always_comb begin
    if (boundary) begin
      read_a          = row_location(6'd0, read_edge_x, segment);
      read_b          = row_location(6'd0, read_edge_x | 6'd2, segment);
      write_a.bank    = row_bank(5'd16, write_edge_x);
      write_a.address = physical(segment, row_index(5'd16, write_edge_x));
      write_b.bank    = row_bank(5'd16, write_edge_x | 6'd2);
      write_b.address = physical(segment, row_index(5'd16, write_edge_x | 6'd2));
    end else if (forward) begin
      read_a  = row_location(read_slot.a_y, read_a_x, segment);
      read_b  = row_location(read_slot.b_y, read_b_x, segment);
      write_a = column_location(write_slot.a_column, write_slot.a_y, new_segment);
      write_b = column_location(write_slot.b_column, write_slot.b_y, new_segment);
    end else begin
      read_a  = column_location(read_slot.a_column, read_slot.a_y, segment);
      read_b  = column_location(read_slot.b_column, read_slot.b_y, segment);
      write_a = row_location(write_slot.a_y, write_a_x, new_segment);
      write_b = row_location(write_slot.b_y, write_b_x, new_segment);
    end
  end

  // Which word rides on xo_data0: the one bound for member 0 at the destination (turns), or
  // word a (boundary row). The destination member is parity(y) in column layout and parity(x)
  // in row layout.
  assign read_a_member  = forward ? parity6(read_slot.a_y) : parity6(read_a_x);
  assign write_a_to_one = boundary ? 1'b0 : (forward ? parity6(write_slot.a_y) : parity6(write_a_x));

  logic read_a_on;
  logic read_b_on;
  logic write_a_on;
  logic write_b_on;

  assign read_a_on  = read_active && (boundary || read_slot.a_valid);
  assign read_b_on  = read_active && (boundary || read_slot.b_valid);
  assign write_a_on = write_active && (boundary || write_slot.a_valid);
  assign write_b_on = write_active && (boundary || write_slot.b_valid);

  always_comb begin
    rd_en   = '0;
    rd_addr = '0;
    if (read_a_on) begin
      rd_en[read_a.bank]   = 1'b1;
      rd_addr[read_a.bank] = read_a.address;
    end
    if (read_b_on) begin
      rd_en[read_b.bank]   = 1'b1;
      rd_addr[read_b.bank] = read_b.address;
    end
  end

  assign xo_valid = read_a_on || read_b_on;
  assign xo_dest  = boundary ? part - 2'd1 : read_dest;
  assign xo_bank0 = (boundary || !read_a_member) ? read_a.bank : read_b.bank;
  assign xo_bank1 = (boundary || !read_a_member) ? read_b.bank : read_a.bank;

  // The write slots follow the read slots by a fixed delay, so xi_valid gates only the enables
  // and stays off the address and data selects.
  always_comb begin
    wr_en   = '0;
    wr_addr = '0;
    wr_sel  = '0;
    if (write_a_on) begin
      wr_en[write_a.bank]   = xi_valid;
      wr_addr[write_a.bank] = write_a.address;
      wr_sel[write_a.bank]  = write_a_to_one ? WSEL_XI1 : WSEL_XI0;
    end
    if (write_b_on) begin
      wr_en[write_b.bank]   = xi_valid;
      wr_addr[write_b.bank] = write_b.address;
      wr_sel[write_b.bank]  = write_a_to_one ? WSEL_XI0 : WSEL_XI1;
    end
  end

endmodule
