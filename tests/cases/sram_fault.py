#!/usr/bin/env python3
# ============================================================================
# sram_fault.py : SRAM core model copy with one planted fault
# ============================================================================
"""Usage: sram_fault.py MODEL OUT BANK KIND BIT [ROW]

Copies MODEL, a file that holds the kit's single-port behavioral core
SRAM_1P_behavioral_bm_bist, to OUT with one fault in the instance under
history bank u_hist_BANK alone. KIND is one of

  mask_stuck1   write mask bit BIT after the BIST mux stuck at 1
  mask_stuck0   write mask bit BIT after the BIST mux stuck at 0; the bit
                starts at 0 in every word, since it is never written
  edge_bridge   bit lines of bit BIT column 3 and bit BIT+1 column 0 bridged:
                a read of either cell gives the AND of the two
  edge_pattern  the cell of bit BIT in column 3 of row ROW reads inverted when
                all four neighbours hold the opposite value

The edge kinds take BIT from 32 to 62, where bit BIT's column 3 lies next to
bit BIT+1's column 0. ROW runs from 1 to 126 (default 21). Every faulty
instance prints "sram_fault: KIND planted in PATH" at time 0.
"""

import re
import sys

MODULE = re.compile(r"^module\s+SRAM_1P_behavioral_bm_bist\b.*?^endmodule\b", re.M | re.S)
MASK_MUX = "assign BM_MUX=(A_BIST_EN==1'b1)?A_BIST_BM:A_BM;"
READ = "dr_r<=memory[ADDR_MUX];"
ALWAYS = "always @(posedge CLK_MUX) begin"
KINDS = ("mask_stuck1", "mask_stuck0", "edge_bridge", "edge_pattern")

# Fault logic, placed in the module ahead of its write and read process
FAULT = """
// Planted fault: {kind} on bit {bit}, in u_hist_{bank} alone
localparam integer FAULT_BIT  = {bit};
localparam integer FAULT_CELL = {cell};

reg                    fault_here = 1'b0;
wire [P_DATA_WIDTH-1:0] fault_mask = fault_here ? ({{{{(P_DATA_WIDTH-1){{1'b0}}}}, 1'b1}} << FAULT_BIT) : {{P_DATA_WIDTH{{1'b0}}}};

function automatic bit fault_path(input string path);
  string bank;
  int    size;
  bank = "u_hist_{bank}";
  size = bank.len();
  for (int i = 0; i + size + 8 <= path.len(); i++)
    if (path.substr(i, i + size - 1) == bank
        && (i == 0 || path[i - 1] == "." || path[i - 1] == "/" || path[i - 1] == "\\\\")
        && (path[i + size] == "." || path[i + size] == "/")
        && path.substr(i + size + 1, i + size + 7) == "u_macro")
      return 1'b1;
  return 1'b0;
endfunction

integer fault_word;

initial begin
  fault_here = fault_path($sformatf("%m"));
  if (fault_here) begin
    $display("sram_fault: {kind} planted in %m");
{start}  end
end

function [P_DATA_WIDTH-1:0] fault_read(input [P_ADDR_WIDTH-1:0] address);
  reg [P_DATA_WIDTH-1:0] data;
  reg                    value;
  begin
    data = memory[address];
{read}    fault_read = data;
  end
endfunction

"""

START_STUCK0 = """    for (fault_word = 0; fault_word < 2**P_ADDR_WIDTH; fault_word = fault_word + 1)
      memory[fault_word][FAULT_BIT] = 1'b0;
"""

READ_BRIDGE = """    if (fault_here && address[1:0] == 2'd3)
      data[FAULT_BIT] = memory[address][FAULT_BIT] & memory[address - 3][FAULT_BIT + 1];
    if (fault_here && address[1:0] == 2'd0)
      data[FAULT_BIT + 1] = memory[address][FAULT_BIT + 1] & memory[address + 3][FAULT_BIT];
"""

# Left: same bit, column 2. Right: next bit, column 0 of the row. Above and
# below: same bit and column, one row either side.
READ_PATTERN = """    if (fault_here && address == FAULT_CELL) begin
      value = memory[FAULT_CELL][FAULT_BIT];
      if (memory[FAULT_CELL - 1][FAULT_BIT] === !value && memory[FAULT_CELL - 3][FAULT_BIT + 1] === !value
          && memory[FAULT_CELL - 4][FAULT_BIT] === !value && memory[FAULT_CELL + 4][FAULT_BIT] === !value)
        data[FAULT_BIT] = !value;
    end
"""


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        sys.exit("%s: %d copies of '%s', not one" % (where, count, old))
    return text.replace(old, new)


def main():
    if len(sys.argv) not in (6, 7):
        sys.exit(__doc__)
    source, target = sys.argv[1], sys.argv[2]
    bank, kind, bit = int(sys.argv[3]), sys.argv[4], int(sys.argv[5])
    row = int(sys.argv[6]) if len(sys.argv) == 7 else 21
    if kind not in KINDS or not 0 <= bank < 12 or not 1 <= row <= 126:
        sys.exit(__doc__)
    if kind.startswith("mask") and not 0 <= bit < 64:
        sys.exit(__doc__)
    if kind.startswith("edge") and not 32 <= bit <= 62:
        sys.exit(__doc__)
    text = open(source).read()

    modules = list(MODULE.finditer(text))
    if len(modules) != 1:
        sys.exit("%s: %d modules SRAM_1P_behavioral_bm_bist, not one" % (source, len(modules)))
    body = modules[0].group(0)

    # Mask faults act after the BIST and functional mux, read faults on reads
    # that do not write
    if kind == "mask_stuck1":
        body = replace_once(body, MASK_MUX,
                            "assign BM_MUX=((A_BIST_EN==1'b1)?A_BIST_BM:A_BM) | fault_mask;", source)
    elif kind == "mask_stuck0":
        body = replace_once(body, MASK_MUX,
                            "assign BM_MUX=((A_BIST_EN==1'b1)?A_BIST_BM:A_BM) & ~fault_mask;", source)
    else:
        body = replace_once(body, READ, "dr_r<=fault_read(ADDR_MUX);", source)

    fault = FAULT.format(kind=kind, bit=bit, bank=bank, cell=4 * row + 3,
                         start=START_STUCK0 if kind == "mask_stuck0" else "",
                         read={"edge_bridge": READ_BRIDGE, "edge_pattern": READ_PATTERN}.get(kind, ""))
    body = replace_once(body, ALWAYS, fault + ALWAYS, source)

    start, end = modules[0].span()
    open(target, "w").write(text[:start] + body + text[end:])
    where = " row %d (address %d)" % (row, 4 * row + 3) if kind == "edge_pattern" else ""
    print("%s: %s on bit %d%s in u_hist_%d" % (target, kind, bit, where, bank))


if __name__ == "__main__":
    main()
