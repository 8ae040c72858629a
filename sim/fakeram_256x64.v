// Simulation model of the fakeram_256x64 macro, with the pins of its Liberty view
module fakeram_256x64 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  localparam WIDTH = 64;

  input clk;
  input ce_in;
  input we_in;
  input [7:0] addr_in;
  input [WIDTH-1:0] wd_in;
  output reg [WIDTH-1:0] rd_out;

  reg [WIDTH-1:0] mem [0:255];
  integer i;

  // Planted faults
  // +faultN=KEY:KIND:ADDRESS:BIT[:OTHER], N from 0 to 15, plants a fault in each
  // instance whose hierarchical name contains KEY. Kinds and fields are listed
  // in tb/README.rst.
  localparam FAULT_SLOTS = 16;
  localparam FAULTS_HELD = 4;
  localparam KIND_SA0 = 1;
  localparam KIND_SA1 = 2;
  localparam KIND_CFUP0 = 3;
  localparam KIND_CFUP1 = 4;
  localparam KIND_CFDOWN0 = 5;
  localparam KIND_CFDOWN1 = 6;
  localparam KIND_BRIDGE = 7;

  integer fault_count = 0;
  integer fault_kind [0:FAULTS_HELD-1];
  integer fault_address [0:FAULTS_HELD-1];
  integer fault_bit [0:FAULTS_HELD-1];
  integer fault_other [0:FAULTS_HELD-1];
  string instance_path;
  string fault_text;
  string fault_key;
  string fault_name;
  integer slot;
  integer position;
  integer parts;
  integer fields;
  integer kind;
  integer address_value;
  integer bit_value;
  integer other_value;
  reg matched;

  initial begin
    fault_count = 0;
    instance_path = $sformatf("%m");
    for (slot = 0; slot < FAULT_SLOTS; slot = slot + 1) begin
      if ($value$plusargs($sformatf("fault%0d=%%s", slot), fault_text)) begin
        parts = 1;
        for (position = 0; position < fault_text.len(); position = position + 1) begin
          if (fault_text[position] == ":") begin
            fault_text.putc(position, " ");
            parts = parts + 1;
          end
        end
        other_value = -1;
        fields = $sscanf(fault_text, "%s %s %h %d %h", fault_key, fault_name, address_value, bit_value, other_value);
        case (fault_name)
          "sa0": kind = KIND_SA0;
          "sa1": kind = KIND_SA1;
          "cfup0": kind = KIND_CFUP0;
          "cfup1": kind = KIND_CFUP1;
          "cfdown0": kind = KIND_CFDOWN0;
          "cfdown1": kind = KIND_CFDOWN1;
          "bridge": kind = KIND_BRIDGE;
          default: kind = 0;
        endcase
        // The parts are counted from the separators, because one simulator's
        // $sscanf returns -1 when the text ends before the last field.
        if (kind == 0 || fields == 0 || parts != (kind <= KIND_SA1 ? 4 : 5)) begin
          $fatal(1, "bad fault plusarg +fault%0d", slot);
        end
        matched = 1'b0;
        for (position = 0; position + fault_key.len() <= instance_path.len(); position = position + 1) begin
          if (instance_path.substr(position, position + fault_key.len() - 1) == fault_key) matched = 1'b1;
        end
        if (matched) begin
          if (address_value < 0 || address_value >= 256 || bit_value < 0 || bit_value >= WIDTH
              || (kind >= KIND_CFUP0 && kind <= KIND_CFDOWN1
                  && (other_value < 0 || other_value >= 256 || other_value == address_value))
              || (kind == KIND_BRIDGE && (other_value < 0 || other_value >= WIDTH || other_value == bit_value))) begin
            $fatal(1, "fault plusarg +fault%0d does not fit %m", slot);
          end
          if (fault_count == FAULTS_HELD) $fatal(1, "more than %0d faults in %m", FAULTS_HELD);
          fault_kind[fault_count] = kind;
          fault_address[fault_count] = address_value;
          fault_bit[fault_count] = bit_value;
          fault_other[fault_count] = other_value;
          fault_count = fault_count + 1;
          $display("Fault %s planted in %m", fault_name);
        end
      end
    end
  end

  // Stuck bits hold in the stored word and in what a read returns
  function automatic [WIDTH-1:0] stuck(input [7:0] address, input [WIDTH-1:0] data);
    integer k;
    stuck = data;
    for (k = 0; k < fault_count; k = k + 1) begin
      if (fault_address[k] == address && fault_kind[k] == KIND_SA0) stuck[fault_bit[k]] = 1'b0;
      if (fault_address[k] == address && fault_kind[k] == KIND_SA1) stuck[fault_bit[k]] = 1'b1;
    end
  endfunction

  function automatic [WIDTH-1:0] faulty_read(input [7:0] address, input [WIDTH-1:0] data);
    integer k;
    reg both;
    faulty_read = stuck(address, data);
    for (k = 0; k < fault_count; k = k + 1) begin
      if (fault_address[k] == address && fault_kind[k] == KIND_BRIDGE) begin
        both = faulty_read[fault_bit[k]] & faulty_read[fault_other[k]];
        faulty_read[fault_bit[k]] = both;
        faulty_read[fault_other[k]] = both;
      end
    end
  endfunction

  // Coupling of a write into other words. An unknown old bit makes no transition.
  task automatic couple(input [7:0] address, input [WIDTH-1:0] old_word, input [WIDTH-1:0] new_word);
    integer k;
    reg rising;
    reg falling;
    for (k = 0; k < fault_count; k = k + 1) begin
      if (fault_address[k] == address && fault_kind[k] >= KIND_CFUP0 && fault_kind[k] <= KIND_CFDOWN1) begin
        rising = old_word[fault_bit[k]] === 1'b0 && new_word[fault_bit[k]] === 1'b1;
        falling = old_word[fault_bit[k]] === 1'b1 && new_word[fault_bit[k]] === 1'b0;
        if ((fault_kind[k] == KIND_CFUP0 || fault_kind[k] == KIND_CFUP1) && rising
            || (fault_kind[k] == KIND_CFDOWN0 || fault_kind[k] == KIND_CFDOWN1) && falling) begin
          mem[fault_other[k]][fault_bit[k]] <= (fault_kind[k] == KIND_CFUP1 || fault_kind[k] == KIND_CFDOWN1);
        end
      end
    end
  endtask

  // Read data is undefined after a write, and the output holds while the
  // macro is disabled. Unknown controls corrupt what they could have written.
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
        rd_out <= faulty_read(addr_in, mem[addr_in]);
      end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
        mem[addr_in] <= stuck(addr_in, wd_in);
        couple(addr_in, mem[addr_in], stuck(addr_in, wd_in));
        rd_out <= {WIDTH{1'bx}};
      end else begin
        rd_out <= {WIDTH{1'bx}};
        if (we_in !== 1'b0) begin
          if (^addr_in === 1'bx) begin
            for (i = 0; i < 256; i = i + 1) begin
              mem[i] <= {WIDTH{1'bx}};
            end
          end else begin
            mem[addr_in] <= {WIDTH{1'bx}};
          end
        end
      end
    end
  end

endmodule
