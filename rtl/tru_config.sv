// AXI4-Lite register slave, core copies of the settings, and core status and counters.
module tru_config
  import tru_pkg::*;
(
  input  logic        clk_cfg,
  input  logic        cfg_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // AXI4-Lite handshakes
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // AXI4-Lite addresses and write data
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] axi_awaddr,      // [1:0] ignored
  input  logic [31:0] axi_wdata,       // writable fields lie in byte 0
  input  logic [3:0]  axi_wstrb,
  input  logic [11:0] axi_araddr,      // [1:0] ignored
  // verilator lint_on UNUSEDSIGNAL

  // Link state and core copies
  input  logic        link_active,
  input  logic        link_error,
  output logic        copy_link_enable,
  output logic [2:0]  copy_class_enable,
  output logic [6:0]  copy_tag_limit,
  output logic [23:0] copy_credit_limit,

  // Error and count events
  input  logic [7:0]  error_set,
  input  logic        drop_unallocated,
  input  logic        drop_duplicate,
  input  logic        drop_link_down,
  input  logic        line_released
);

  // WORD ADDRESSES
  localparam logic [9:0] WORD_INFO = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_TAG_LIMIT = 10'h002;
  localparam logic [9:0] WORD_CREDIT_ORDERED = 10'h004;
  localparam logic [9:0] WORD_CREDIT_OTHER = 10'h005;
  localparam logic [9:0] WORD_CREDIT_WRITEBACK = 10'h006;
  localparam logic [9:0] WORD_CREDIT_SNOOP_RESPONSE = 10'h007;
  localparam logic [9:0] WORD_STATUS = 10'h008;
  localparam logic [9:0] WORD_ERRORS = 10'h009;
  localparam logic [9:0] WORD_DROP_UNALLOCATED = 10'h00C;
  localparam logic [9:0] WORD_DROP_DUPLICATE = 10'h00D;
  localparam logic [9:0] WORD_DROP_LINK_DOWN = 10'h00E;
  localparam logic [9:0] WORD_LINES_RELEASED = 10'h00F;

  // RESET VALUES
  localparam logic [3:0] CTRL_RESET = 4'hF;
  localparam logic [6:0] TAG_LIMIT_RESET = 7'(TAGS_PER_BANK);
  localparam logic [5:0] CREDIT_LIMIT_RESET = 6'd32;

  // Map holes at 0x00C, 0x028 and 0x02C
  function automatic logic word_mapped(input logic [9:0] word);
    word_mapped = word[9:4] == 6'd0 && word[3:0] != 4'h3 && word[3:0] != 4'hA && word[3:0] != 4'hB;
  endfunction

  // CONFIGURATION DOMAIN

  logic       write_address_held;
  logic       write_data_held;
  logic       write_perform;
  logic       write_address_held_next;
  logic       write_data_held_next;
  logic       write_response_next;
  logic       write_error;
  logic [9:0] write_word;                 // port register, pure data
  logic [7:0] write_byte;                 // port register, pure data
  logic       write_byte_enable;          // port register, pure data

  logic       read_address_held;
  logic       read_address_taken;
  logic       read_response_next;
  logic       read_error;
  logic [9:0] read_word;                  // port register, pure data
  logic [31:0] read_value;
  logic       read_clk;

  logic [3:0] ctrl;
  logic [6:0] tag_limit;
  logic [3:0][5:0] credit_limit;

  // Write channels
  // Port registers load in every cycle with ready high, so they hold the request of the last handshake.
  assign write_perform = write_address_held && write_data_held;
  assign write_address_held_next = (axi_awready && axi_awvalid) || (write_address_held && !write_perform);
  assign write_data_held_next = (axi_wready && axi_wvalid) || (write_data_held && !write_perform);
  assign write_response_next = write_perform || (axi_bvalid && !axi_bready);

  always_ff @(posedge clk_cfg) begin
    if (axi_awready) begin
      write_word <= axi_awaddr[11:2];
    end
    if (axi_wready) begin
      write_byte <= axi_wdata[7:0];
      write_byte_enable <= axi_wstrb[0];
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      write_error <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      axi_awready <= !write_address_held_next && !write_response_next;
      axi_wready <= !write_data_held_next && !write_response_next;
      axi_bvalid <= write_response_next;
      if (write_perform) begin
        write_error <= !word_mapped(write_word);
      end
    end
  end

  assign axi_bresp = {write_error, 1'b0};

  // Settings
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      ctrl <= CTRL_RESET;
      tag_limit <= TAG_LIMIT_RESET;
      credit_limit <= {4{CREDIT_LIMIT_RESET}};
    end else if (write_perform && write_byte_enable) begin
      case (write_word)
        WORD_CTRL: ctrl <= write_byte[3:0];
        WORD_TAG_LIMIT: tag_limit <= write_byte[6:0];
        WORD_CREDIT_ORDERED,
        WORD_CREDIT_OTHER,
        WORD_CREDIT_WRITEBACK,
        WORD_CREDIT_SNOOP_RESPONSE: credit_limit[write_word[1:0]] <= write_byte[5:0];
        default: ;
      endcase
    end
  end

  // Read channels
  assign read_address_taken = axi_arready && axi_arvalid;
  assign read_response_next = read_address_held || (axi_rvalid && !axi_rready);

  always_ff @(posedge clk_cfg) begin
    if (axi_arready) begin
      read_word <= axi_araddr[11:2];
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      read_address_held <= 1'b0;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      read_error <= 1'b0;
    end else begin
      read_address_held <= read_address_taken;
      axi_arready <= !read_address_taken && !read_response_next;
      axi_rvalid <= read_response_next;
      if (read_address_held) begin
        read_error <= !word_mapped(read_word);
      end
    end
  end

  assign axi_rresp = {read_error, 1'b0};

  // CORE DOMAIN

  logic        copy_load;
  logic        copy_clk;
  logic [1:0]  status;
  logic [7:0]  errors;
  logic [7:0]  errors_cleared;
  logic        errors_clear_request;
  logic        errors_clear_seen;
  logic [2:0]  drop_event;
  logic [2:0][15:0] drop_count;
  logic [31:0] lines_released;

  // Core copies
  // The copies need no reset of their own, because they load in every cycle of a core reset.
  assign copy_load = !core_rst_n || !link_active;

  tru_clock_gate u_copy_gate (
    .clk        (clk_core),
    .enable     (copy_load),
    .test_enable(scan_en),
    .gated_clk  (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_link_enable <= ctrl[0];
    copy_class_enable <= ctrl[3:1];
    copy_tag_limit <= tag_limit;
    copy_credit_limit <= credit_limit;
  end

  // Error clear
  // A write is performed for one clk_cfg cycle, which spans two core cycles. The clear is applied
  // in the first of them only, so an error set in the second stays set. The request leaves out
  // cfg_rst_n, which rst_cfg_n clears asynchronously, so no reset edge reaches these core flops.
  // A write performed in the cycle in which the reset is asserted still clears.
  assign errors_clear_request = write_perform && write_byte_enable && write_word == WORD_ERRORS;
  assign errors_cleared = (errors_clear_request && !errors_clear_seen) ? write_byte : 8'h00;

  // Status, errors and counters
  assign drop_event = {drop_link_down, drop_duplicate, drop_unallocated};

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      status <= 2'b00;
      errors <= 8'h00;
      errors_clear_seen <= 1'b0;
      drop_count <= '0;
      lines_released <= 32'h0000_0000;
    end else begin
      status <= {link_error, link_active};
      errors <= (errors & ~errors_cleared) | error_set;
      errors_clear_seen <= errors_clear_request;
      for (int i = 0; i < 3; i++) begin
        if (drop_event[i] && !(&drop_count[i])) begin
          drop_count[i] <= drop_count[i] + 16'd1;
        end
      end
      if (line_released) begin
        lines_released <= lines_released + 32'd1;
      end
    end
  end

  // READ DATA

  // Core values are sampled by clk_cfg as ordinary timed paths of one clk_core period.
  always_comb begin
    read_value = 32'h0000_0000;
    case (read_word)
      WORD_INFO: read_value[7:0] = 8'(TAGS_PER_BANK);
      WORD_CTRL: read_value[3:0] = ctrl;
      WORD_TAG_LIMIT: read_value[6:0] = tag_limit;
      WORD_CREDIT_ORDERED,
      WORD_CREDIT_OTHER,
      WORD_CREDIT_WRITEBACK,
      WORD_CREDIT_SNOOP_RESPONSE: read_value[5:0] = credit_limit[read_word[1:0]];
      WORD_STATUS: read_value[1:0] = status;
      WORD_ERRORS: read_value[7:0] = errors;
      WORD_DROP_UNALLOCATED: read_value[15:0] = drop_count[0];
      WORD_DROP_DUPLICATE: read_value[15:0] = drop_count[1];
      WORD_DROP_LINK_DOWN: read_value[15:0] = drop_count[2];
      WORD_LINES_RELEASED: read_value = lines_released;
      default: ;
    endcase
  end

  tru_clock_gate u_read_gate (
    .clk        (clk_cfg),
    .enable     (read_address_held),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    axi_rdata <= read_value;
  end

endmodule
