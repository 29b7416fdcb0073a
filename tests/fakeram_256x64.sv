`timescale 1ns/10ps

// As the kit's model, but a write stores the data, where the kit's model ORs it into the word.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input  [7:0] addr_in,
  input  we_in,
  input  [63:0] wd_in,
  input  clk,
  input  ce_in
);

  reg [63:0] mem [0:255];

  // single-bit upset
  // A run names one stored bit with +upset_macro (a suffix of this instance's path), +upset_address,
  // +upset_bit and +upset_ns. The bit is inverted once, in the first write to that address at or after
  // upset_ns, which gives the next read a single error that INJECT can't place. Without them nothing changes.
  string instance_path;
  string upset_macro = "";
  int upset_address = -1;
  int upset_bit = -1;
  real upset_ns = 0.0;
  bit upset_pending = 1'b0;

  function automatic bit path_ends_with(string path, string name);
    int start;
    start = path.len() - name.len();
    if (name.len() == 0 || start < 0) begin
      return 1'b0;
    end
    return path.substr(start, path.len() - 1) == name && (start == 0 || path.substr(start - 1, start - 1) == ".");
  endfunction

  initial begin
    instance_path = $sformatf("%m");
    if ($value$plusargs("upset_macro=%s", upset_macro)
        && $value$plusargs("upset_address=%d", upset_address)
        && $value$plusargs("upset_bit=%d", upset_bit)
        && $value$plusargs("upset_ns=%f", upset_ns)) begin
      upset_pending = path_ends_with(instance_path, upset_macro);
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (^we_in === 1'bx || ^addr_in === 1'bx) begin
        for (int i = 0; i < 256; i++) begin
          mem[i] <= 'x;
        end
      end else if (we_in) begin
        if (upset_pending && int'(addr_in) == upset_address && $realtime >= upset_ns) begin
          mem[addr_in] <= wd_in ^ (64'd1 << upset_bit);
          upset_pending = 1'b0;
          $display("%m: bit %0d inverted in the write of %h at address %0d", upset_bit, wd_in, addr_in);
        end else begin
          mem[addr_in] <= wd_in;
        end
      end
      rd_out <= #0.05 mem[addr_in];
    end else begin
      rd_out <= #0.05 'x;
    end
  end

  // access monitor
  // The checks start after the first whole initialization, because the writes before the first
  // reset come from an unknown start state. An unknown pin stops them until the next one.
  bit checking = 1'b0;
  int init_next = -1;
  bit last_after_read = 1'b0;
  bit [2:0] read_seen = '0;
  logic [7:0] read_address [3];
  bit after_read;
  bit starts;
  bit continues;

  always @(posedge clk) begin
    if ($isunknown({ce_in, we_in}) || (ce_in && $isunknown(addr_in))) begin
      checking = 1'b0;
      init_next = -1;
      last_after_read = 1'b0;
      read_seen = '0;
    end else begin
      if (ce_in && we_in) begin
        after_read = read_seen[2] && read_address[2] == addr_in;
        starts = wd_in == 64'd0 && addr_in == 8'd0 && (init_next < 0 || last_after_read);
        continues = wd_in == 64'd0 && init_next >= 0 && int'(addr_in) == init_next;
        if (checking && !after_read && !starts && !continues) begin
          $error("write of %h at address %0d, neither three cycles after a read of that address nor an initialization write",
                 wd_in, addr_in);
        end

        // a zero word at address 0 may start an initialization, and a clear can look the same
        if (wd_in == 64'd0 && addr_in == 8'd0) begin
          init_next = 1;
        end else if (continues) begin
          init_next = (addr_in == 8'd255) ? -1 : int'(addr_in) + 1;
          checking |= addr_in == 8'd255;
        end else begin
          init_next = -1;
        end
        last_after_read = after_read;
      end else begin
        init_next = -1;
        last_after_read = 1'b0;
      end

      read_seen = {read_seen[1:0], ce_in && !we_in};
      read_address[2] = read_address[1];
      read_address[1] = read_address[0];
      read_address[0] = addr_in;
    end
  end

endmodule
