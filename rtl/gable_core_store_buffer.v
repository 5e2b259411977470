// One-entry store buffer and the data port request register.
// A store enters the buffer as it commits and asks for the port from the next
// cycle. Loads use the same request register. The buffer always wins a free
// port over a load, because it never waits for anything but its bank, while
// the load in MEM may be waiting for that very store. A request that is not
// granted is held unchanged, and no new request follows a repeated read at
// its grant edge, since the bank keeps the next cycle for the repeat.
module gable_core_store_buffer (
  input  wire        clk,
  input  wire        rst_n,
  output reg         dmem_req,
  output reg  [10:0] dmem_addr,
  output reg         dmem_write,
  output wire [63:0] dmem_wdata,
  output wire [7:0]  dmem_wmask,
  output reg         dmem_repeat,
  input  wire        dmem_gnt,
  input  wire        push_ready,
  input  wire        push,
  input  wire [13:0] push_address,
  input  wire [31:0] push_data,
  input  wire [1:0]  push_size,
  input  wire        mem_load_request,
  input  wire [10:0] mem_load_word,
  input  wire        ex_load_request,
  input  wire        ex_load_owned,
  input  wire [10:0] ex_load_word,
  input  wire        load_repeat,
  input  wire        flush,
  output wire        mem_load_placed,
  output wire        ex_load_placed,
  output wire        load_granted,
  output wire        store_pending,
  output wire [10:0] store_word
);

  reg        store_valid_q;
  reg        store_on_port_q;
  reg [10:0] store_word_q;
  reg [63:0] store_data_q;
  reg [7:0]  store_mask_q;
  reg        load_owner_q;

  assign dmem_wdata = store_data_q;
  assign dmem_wmask = store_mask_q;
  assign store_pending = store_valid_q;
  assign store_word = store_word_q;

  // Port arbitration
  wire granted = dmem_req && dmem_gnt;
  wire port_open = !dmem_req || dmem_gnt;
  wire port_new_ok = !dmem_req || (dmem_gnt && !dmem_repeat);
  wire store_granted = granted && store_on_port_q;
  wire store_waiting = store_valid_q && !store_on_port_q;

  wire choose_buffer = port_new_ok && store_waiting;
  wire choose_push = port_new_ok && push;
  wire choose_push_ready = port_new_ok && push_ready;
  wire choose_mem = port_new_ok && !store_waiting && mem_load_request;
  wire choose_ex = port_new_ok && !store_waiting && !mem_load_request && ex_load_request;

  assign mem_load_placed = choose_mem;
  assign ex_load_placed = choose_ex;
  assign load_granted = granted && load_owner_q;

  // Byte lanes of the pushed store
  reg [63:0] lane_data;
  reg [7:0]  lane_mask;

  always @(*) begin
    case (push_size)
      2'd0: begin
        lane_data = {8{push_data[7:0]}};
        lane_mask = 8'b0000_0001 << push_address[2:0];
      end
      2'd1: begin
        lane_data = {4{push_data[15:0]}};
        lane_mask = 8'b0000_0011 << push_address[2:0];
      end
      default: begin
        lane_data = {2{push_data}};
        lane_mask = 8'b0000_1111 << push_address[2:0];
      end
    endcase
  end

  // Request register
  // A store that is ready to push comes with no load request and an empty
  // buffer, so its fields are loaded before the canary compare has settled.
  // Only the request bit waits for the compare, and the other fields are not
  // looked at while it is low.
  always @(posedge clk) begin
    if (!rst_n) begin
      dmem_req <= 1'b0;
    end else if (port_open) begin
      dmem_req <= choose_buffer || choose_push || choose_mem || choose_ex;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      dmem_addr <= 11'd0;
      dmem_write <= 1'b0;
      dmem_repeat <= 1'b0;
      load_owner_q <= 1'b0;
    end else if (port_open) begin
      if (choose_buffer || choose_push_ready) begin
        dmem_addr <= choose_buffer ? store_word_q : push_address[13:3];
        dmem_write <= 1'b1;
        dmem_repeat <= 1'b0;
        load_owner_q <= 1'b0;
      end else if (choose_mem || choose_ex) begin
        dmem_addr <= choose_mem ? mem_load_word : ex_load_word;
        dmem_write <= 1'b0;
        dmem_repeat <= load_repeat;
        load_owner_q <= !flush && (choose_mem || ex_load_owned);
      end else begin
        load_owner_q <= 1'b0;
      end
    end else if (flush) begin
      load_owner_q <= 1'b0;
    end
  end

  // Buffer entry
  always @(posedge clk) begin
    if (!rst_n) begin
      store_valid_q <= 1'b0;
      store_on_port_q <= 1'b0;
    end else if (push) begin
      store_valid_q <= 1'b1;
      store_on_port_q <= choose_push;
    end else if (store_granted) begin
      store_valid_q <= 1'b0;
      store_on_port_q <= 1'b0;
    end else if (choose_buffer) begin
      store_on_port_q <= 1'b1;
    end
  end

  // The entry is empty whenever a store is ready to push, so its word, data
  // and mask are taken without waiting for the compare.
  always @(posedge clk) begin
    if (!rst_n) begin
      store_word_q <= 11'd0;
      store_data_q <= 64'd0;
      store_mask_q <= 8'd0;
    end else if (push_ready) begin
      store_word_q <= push_address[13:3];
      store_data_q <= lane_data;
      store_mask_q <= lane_mask;
    end
  end

endmodule
