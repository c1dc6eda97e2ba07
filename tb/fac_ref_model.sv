// -----------------------------------------------------------------------------
// fac_ref_model.sv : reference model for the top-level testbench
// -----------------------------------------------------------------------------

package fac_ref_pkg;

  import fac_pkg::*;
  import fac_ring_class_pkg::*;

  typedef logic [FLIT_W-1:0] flit_t;
  typedef logic [LINE_W-1:0] line_t;
  typedef logic [ADDR_W-1:0] address_t;

  // ---------------------------------------------------------------------------
  // Flit fields
  // ---------------------------------------------------------------------------

  function automatic flit_t make_flit(input logic [1:0]     kind,
                                      input logic [2:0]     destination,
                                      input logic [7:0]     mask,
                                      input address_t       line,
                                      input line_t          lanes);
    flit_t flit;
    flit                   = '0;
    flit[TYPE_HI:TYPE_LO]  = kind;
    flit[DEST_HI:DEST_LO]  = destination;
    flit[MASK_HI:MASK_LO]  = mask;
    flit[ADDR_HI:ADDR_LO]  = line;
    flit[LINE_W-1:0]       = lanes;
    return flit;
  endfunction

  function automatic logic [1:0] kind_of(input flit_t flit);
    return flit[TYPE_HI:TYPE_LO];
  endfunction

  function automatic logic [2:0] destination_of(input flit_t flit);
    return flit[DEST_HI:DEST_LO];
  endfunction

  function automatic address_t line_address_of(input flit_t flit);
    return flit[ADDR_HI:ADDR_LO];
  endfunction

  // credit class as the receiving stop sees it
  function automatic int class_of(input flit_t flit, input logic [2:0] receiver);
    if (kind_of(flit) == FLIT_RESPONSE) begin
      return (destination_of(flit) < receiver) ? CLASS_WRAP : CLASS_RESPONSE;
    end
    if (destination_of(flit) == receiver) begin
      return CLASS_LOCAL;
    end
    return CLASS_TRANSIT;
  endfunction

  // Sending class of a response at a stop. Node IDs rise along the ring
  // except on the dateline, so no node can hold a destination outside the
  // IDs that the response still has to pass, and the stop drops it.
  localparam int NO_CLASS = -1;

  function automatic int send_class(input logic [2:0] destination, input logic [2:0] node,
                                    input logic [2:0] next);
    if (next > node) begin
      if (destination <= node) begin
        return CLASS_WRAP;
      end
      if (destination >= next) begin
        return CLASS_RESPONSE;
      end
      return NO_CLASS;
    end
    if (destination >= next && destination <= node) begin
      return CLASS_RESPONSE;
    end
    return NO_CLASS;
  endfunction

  function automatic line_t masked_add(input line_t      base,
                                       input logic [7:0] mask,
                                       input line_t      addends);
    line_t sum;
    sum = base;
    for (int lane = 0; lane < LANES; lane++) begin
      if (mask[lane]) begin
        sum[LANE_W*lane +: LANE_W] = base[LANE_W*lane +: LANE_W] + addends[LANE_W*lane +: LANE_W];
      end
    end
    return sum;
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  function automatic bit register_exists(input logic [7:0] address);
    return (address <= REG_T_RP) || (address >= REG_ACC_COUNT && address <= REG_STATUS);
  endfunction

  function automatic bit register_writable(input logic [7:0] address);
    return address <= REG_T_RP;
  endfunction

  function automatic logic [15:0] register_mask(input logic [7:0] address);
    case (address)
      REG_NODE_ID, REG_NEXT_NODE_ID: return 16'h0007;
      REG_CONTROL:                   return 16'h0001;
      REG_T_RFC:                     return 16'h03ff;
      REG_T_REFI:                    return 16'hffff;
      default:                       return 16'h00ff;
    endcase
  endfunction

  function automatic logic [15:0] register_reset(input logic [7:0] address);
    case (address)
      REG_NODE_ID:      return 16'd0;
      REG_NEXT_NODE_ID: return 16'd1;
      REG_CONTROL:      return 16'd1;
      REG_T_RCD:        return 16'(T_RCD_RESET);
      REG_T_RC:         return 16'(T_RC_RESET);
      REG_T_RDA_ACT:    return 16'(T_RDA_ACT_RESET);
      REG_T_WRA_ACT:    return 16'(T_WRA_ACT_RESET);
      REG_T_RRD:        return 16'(T_RRD_RESET);
      REG_T_WTR:        return 16'(T_WTR_RESET);
      REG_T_RTW:        return 16'(T_RTW_RESET);
      REG_T_RFC:        return 16'(T_RFC_RESET);
      REG_T_REFI:       return T_REFI_RESET;
      REG_T_RP:         return 16'(T_RP_RESET);
      default:          return 16'd0;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Model
  // ---------------------------------------------------------------------------

  class fac_ref_model;

    // line values, zero until touched
    line_t       value [int];
    bit          unknown [int];
    bit          kept [int];

    // configuration node, cfg_clk side and clk-side copy
    logic [15:0] node_register [int];
    bit          node_written [int];
    logic [15:0] copy_register [int];

    // ejection counts as the status counters see them
    int unsigned accumulates;
    int unsigned read_clears;
    int unsigned drops;
    int unsigned first_touches;

    function new();
      accumulates   = 0;
      read_clears   = 0;
      drops         = 0;
      first_touches = 0;
      node_reset();
      copy_reset();
    endfunction

    // line operations
    function void touch(input int line);
      if (!value.exists(line)) begin
        value[line]   = '0;
        unknown[line] = 1'b0;
        first_touches++;
      end
    endfunction

    function void accumulate(input int line, input logic [7:0] mask, input line_t addends);
      touch(line);
      value[line] = masked_add(value[line], mask, addends);
      kept.delete(line);
      accumulates++;
    endfunction

    function void read_clear(input int line, output line_t result, output bit known);
      touch(line);
      result        = value[line];
      known         = !unknown[line];
      value[line]   = '0;
      unknown[line] = 1'b0;
      kept.delete(line);
      read_clears++;
    endfunction

    function bit is_known(input int line);
      if (!value.exists(line)) begin
        return 1'b1;
      end
      return !unknown[line];
    endfunction

    // A line marked kept has been written back to DRAM and not touched since,
    // so it survives a clk-domain reset.
    function void keep(input int line);
      kept[line] = 1'b1;
    endfunction

    function void lose_cache();
      foreach (value[line]) begin
        if (!kept.exists(line)) begin
          unknown[line] = 1'b1;
        end
      end
    endfunction

    function void forget(input int line);
      touch(line);
      unknown[line] = 1'b1;
      kept.delete(line);
    endfunction

    // configuration node
    function void node_reset();
      node_register.delete();
      node_written.delete();
      for (int address = 0; address <= REG_T_RP; address++) begin
        node_register[address] = register_reset(8'(address));
      end
    endfunction

    // A transfer replaces only the registers written since cfg_rst_n.
    function void copy_all();
      foreach (node_written[address]) begin
        copy_register[address] = node_register[address];
      end
    endfunction

    // rst_n puts the clk side's copy back to the reset values.
    function void copy_reset();
      for (int address = 0; address <= REG_T_RP; address++) begin
        copy_register[address] = register_reset(8'(address));
      end
    endfunction

    function logic [15:0] copy_of(input logic [7:0] address);
      return copy_register[int'(address)];
    endfunction

    function logic [15:0] node_value(input logic [7:0] address);
      if (register_writable(address)) begin
        return node_register[int'(address)];
      end
      return 16'd0;
    endfunction

    // One node of the configuration ring. A read of a status register gives
    // no expected value, so the caller checks it itself.
    function void node_pass(input  logic [15:0] header,
                            input  logic [15:0] data,
                            output logic [15:0] out_header,
                            output logic [15:0] out_data,
                            output bit          read_here,
                            output bit          data_known);
      logic [1:0] operation;
      logic [2:0] hops;
      logic [7:0] address;
      operation  = header[15:14];
      hops       = header[13:11];
      address    = header[7:0];
      out_header = header;
      out_data   = data;
      read_here  = 1'b0;
      data_known = 1'b1;
      if (operation == CFG_OP_WRITE || operation == CFG_OP_READ) begin
        if (hops != 3'd0) begin
          out_header[13:11] = hops - 3'd1;
        end else begin
          out_header[15:14] = CFG_OP_DONE;
          if (operation == CFG_OP_WRITE) begin
            if (register_writable(address)) begin
              node_register[int'(address)] = data & register_mask(address);
              node_written[int'(address)]  = 1'b1;
            end
          end else begin
            read_here  = 1'b1;
            out_data   = node_value(address);
            data_known = !(register_exists(address) && !register_writable(address));
          end
        end
      end
    endfunction

  endclass

endpackage
