#!/usr/bin/env python3
import sys
from pathlib import Path

# MODELS
# name, ports, words, bits, and whether writes take single-bit upsets
MODELS = [
    ("fakeram_256x128", "single", 256, 128, True),
    ("fakeram7_256x32", "single", 256, 32, False),
    ("fakeram7_2048x39", "single", 2048, 39, False),
    ("fakeram7_64x256", "single", 64, 256, False),
    ("fakeregfile_128x64", "two", 128, 64, False),
    ("fakeregfile_64x64", "two", 64, 64, False),
]

SINGLE_PORTS = """\
module {name} (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [{address}:0] addr_in,
  input  logic [{data}:0] wd_in,
  output logic [{data}:0] rd_out
);

  localparam int DEPTH = {depth};

  logic [{data}:0] memory [DEPTH];
"""

TWO_PORTS = """\
module {name} (
  input  logic rclk,
  input  logic ren_in,
  input  logic [{address}:0] raddr_in,
  output logic [{data}:0] rdata_out,
  input  logic wclk,
  input  logic wen_in,
  input  logic [{address}:0] waddr_in,
  input  logic [{data}:0] wdata_in,
  input  logic [{data}:0] wmask_in
);

  localparam int DEPTH = {depth};
  logic [{data}:0] memory [DEPTH];
"""

POWER_UP = """
  // POWER-UP CONTENTS
  // With +macro_random_init=SEED the words and the read output start random, as in silicon.
  // The generator is seeded from SEED and the instance path, so a run repeats exactly and
  // no two instances start alike.
  logic [63:0] random_state;
  logic [255:0] random_bits;

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int part = 0; part < 8; part++) begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      word[32*part +: 32] = random_state[63:32];
    end
    return word;
  endfunction

  initial begin
    int seed;
    string path;
    if ($value$plusargs("macro_random_init=%d", seed)) begin
      path = $sformatf("%m");
      random_state = 64'hcbf29ce484222325 ^ 64'(unsigned'(seed));
      foreach (path[index]) random_state = (random_state ^ 64'(path[index])) * 64'h100000001b3;
      if (random_state == 0) random_state = 64'h1;
      for (int address = 0; address < DEPTH; address++) begin
        random_bits = random_word();
        memory[address] = random_bits[{data}:0];
      end
      random_bits = random_word();
      {read} = random_bits[{data}:0];
    end
  end
"""

SINGLE_ACCESS = """
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end
"""

# The split at bit 63 holds for the 128-bit macro only, the one model that takes upsets.
UPSET_ACCESS = """
  // SINGLE-BIT UPSETS
  // With +macro_upset=SEED every write stores its word with one bit inverted, in bits 63:0 on
  // even rows and in bits 127:64 on odd rows. The two such macros of a bank row then never put
  // two errors into one SEC-DED codeword, which the bank's own layout decides.
  bit upset_on;
  logic [63:0] upset_state;
  logic [{data}:0] upset_mask;

  initial begin
    int seed;
    string path;
    upset_on = 1'b0;
    upset_state = 64'h1;
    if ($value$plusargs("macro_upset=%d", seed)) begin
      upset_on = 1'b1;
      path = $sformatf("%m");
      upset_state = 64'h9e3779b97f4a7c15 ^ 64'(unsigned'(seed));
      foreach (path[index]) upset_state = (upset_state ^ 64'(path[index])) * 64'h100000001b3;
      if (upset_state == 0) upset_state = 64'h1;
    end
  end

  function automatic logic [63:0] next_upset(logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  assign upset_mask = upset_on ? {bits}'(1) << {{addr_in[0], upset_state[63:58]}} : '0;

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in ^ upset_mask;
      upset_state <= next_upset(upset_state);
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end
"""

TWO_ACCESS = """
  // WRITE PIPELINE
  // A write is committed two edges after it is taken, after that edge's read,
  // so reads in the write cycle and the two cycles after it return the old word.
  logic        first_valid;
  logic [{address}:0]  first_address;
  logic [{data}:0] first_data;
  logic [{data}:0] first_mask;
  logic        second_valid;
  logic [{address}:0]  second_address;
  logic [{data}:0] second_data;
  logic [{data}:0] second_mask;

  always_ff @(posedge wclk) begin
    first_valid <= wen_in;
    first_address <= waddr_in;
    first_data <= wdata_in;
    first_mask <= wmask_in;
    second_valid <= first_valid;
    second_address <= first_address;
    second_data <= first_data;
    second_mask <= first_mask;
    if (second_valid) begin
      memory[second_address] <= (memory[second_address] & ~second_mask) | (second_data & second_mask);
    end
  end

  // READ PORT
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end
"""


def model(name, ports, depth, bits, upsets):
    fields = {"name": name, "depth": depth, "bits": bits, "data": bits - 1,
              "address": (depth - 1).bit_length() - 1}
    if ports == "single":
        kind = "single-port SRAM"
        parts = [SINGLE_PORTS, POWER_UP, UPSET_ACCESS if upsets else SINGLE_ACCESS]
        fields["read"] = "rd_out"
    else:
        kind = "two-port register file"
        parts = [TWO_PORTS, POWER_UP, TWO_ACCESS]
        fields["read"] = "rdata_out"
    title = f"// Simulation model of the {depth}x{bits} {kind}, generated by scripts/sram_models.py.\n"
    return title + "".join(part.format(**fields) for part in parts) + "\nendmodule\n"


# OUTPUT
# Writes every model into rtl/macros, or into the folder given.
folder = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parent.parent / "rtl" / "macros"
for entry in MODELS:
    (folder / f"{entry[0]}.sv").write_text(model(*entry))
