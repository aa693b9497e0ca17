// SRAM fault injection for the BIST fault runs
module cms_bist_fault #(
  parameter int WORDS = 64,
  parameter int WIDTH = 256
) (
  input logic                     clk,
  input logic                     ce_in,
  input logic                     we_in,
  input logic [$clog2(WORDS)-1:0] addr_in,
  ref   logic [WIDTH-1:0]         mem [0:WORDS-1]
);

  string kind = "none";
  string pattern = "";
  string path = "";
  bit active = 1'b0;
  int word = 0;
  int bit_index = 0;
  int alias_word = 0;
  bit wrote = 1'b0;
  int written = 0;
  longint reads = 0;

  // Keep the path without escapes, so RTL and netlist names compare alike
  function automatic string plain(string text);
    string result = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] != "\\" && text[i] != " ") result = {result, text.substr(i, i)};
    end
    return result;
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Map an address to the word it reaches
  function automatic int target(int address);
    case (kind)
      "alias": return address == alias_word ? word : address;
      "addr_sa0": return address & ~(1 << bit_index);
      "addr_sa1": return address | (1 << bit_index);
      default: return address;
    endcase
  endfunction

  // Tell whether a read sees the fault
  function automatic bit affected(int address);
    if (kind == "sa0" || kind == "sa1") return address == word;
    return target(address) != address;
  endfunction

  // Read the fault and decide whether this macro holds it
  initial begin
    void'($value$plusargs("fault=%s", kind));
    void'($value$plusargs("fault_macro=%s", pattern));
    void'($value$plusargs("fault_word=%d", word));
    void'($value$plusargs("fault_bit=%d", bit_index));
    void'($value$plusargs("fault_alias=%d", alias_word));
    path = plain($sformatf("%m"));
    if (kind != "none" && pattern != "" && contains(path, pattern)) begin
      case (kind)
        "sa0", "sa1": begin
          if (word >= WORDS || bit_index >= WIDTH) $fatal(1, "fault: word %0d bit %0d outside %m", word, bit_index);
          $display("fault: %s at word %0d bit %0d in %s", kind, word, bit_index, path);
        end
        "alias": begin
          if (word >= WORDS || alias_word >= WORDS || word == alias_word) begin
            $fatal(1, "fault: alias of word %0d to word %0d invalid in %m", alias_word, word);
          end
          $display("fault: alias, address %0d reaches word %0d in %s", alias_word, word, path);
        end
        "addr_sa0", "addr_sa1": begin
          if ((1 << bit_index) >= WORDS) $fatal(1, "fault: address bit %0d outside %m", bit_index);
          $display("fault: %s on address bit %0d in %s", kind, bit_index, path);
        end
        default: $fatal(1, "fault: unknown fault %s", kind);
      endcase
      active = 1'b1;
    end
  end

  // Note the access of each edge
  always @(posedge clk) begin
    if (active) begin
      wrote = ce_in & we_in;
      written = int'(addr_in);
      if (ce_in && !we_in && affected(int'(addr_in))) reads++;
    end
  end

  // Apply the fault to the storage between edges
  // Every access is made on the rising edge, so a word fixed up here is what
  // the next access reads. An address fault is kept by copying a write to the
  // word that its address reaches and that word to every address that reaches it.
  always @(negedge clk) begin
    if (active) begin
      case (kind)
        "sa0": mem[word][bit_index] = 1'b0;
        "sa1": mem[word][bit_index] = 1'b1;
        default: begin
          if (wrote) mem[target(written)] = mem[written];
          for (int address = 0; address < WORDS; address++) begin
            if (target(address) != address) mem[address] = mem[target(address)];
          end
        end
      endcase
    end
  end

  final begin
    if (active) $display("fault: %0d reads of affected words in %s", reads, path);
  end

endmodule

bind fakeram7_64x256 cms_bist_fault #(.WORDS(64), .WIDTH(256)) u_fault (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .mem     (mem)
);

bind fakeram_256x64 cms_bist_fault #(.WORDS(256), .WIDTH(64)) u_fault (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .mem     (mem)
);
