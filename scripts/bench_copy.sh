#!/bin/bash

# Usage: bench_copy.sh RUN [PATCH]
# With a PATCH, a deliberate bug, the run must end in BENCH FAIL; without one it must end in BENCH PASS.
run=$1
patch_file=${2:-}
if [ -n "$patch_file" ]; then
    out=${BENCH_COPY_DIR:-build/bench_copy}/$(basename $patch_file .patch)
else
    out=${BENCH_COPY_DIR:-build/bench_copy}/$run
fi

rm -rf $out
mkdir -p $out
cp -r rtl $out/rtl
if [ -n "$patch_file" ] && ! patch -s -d $out -p1 < $patch_file; then
    echo "FAIL bench_copy: $patch_file does not apply"
    exit 1
fi

# KIT CELL MODELS
# Plain models of the three kit cells and the SRAM that the RTL instantiates. The SRAM reads the old
# word when it writes the same address.
cat > $out/kit_models.sv << 'END'
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module INVx1_ASAP7_75t_R (input A, output Y);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_R (input A1, input A2, input B1, input B2, output Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module fakeram_256x64 (output reg [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk,
                       input ce_in);
  reg [63:0] memory [0:255];
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end
endmodule
END

# BUILD AND RUN
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
        -I$out/rtl -Itb --top-module sorella_llr_tb --Mdir $out/obj -o bench \
        $out/kit_models.sv $out/rtl/*.v tb/llr_ref_pkg.sv tb/sorella_llr_tb.sv > $out/build.log 2>&1; then
    echo "FAIL bench_copy: the bench did not build, see $out/build.log"
    exit 1
fi

# The bench runs at the clk_link period that design.json gives.
period=$(python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk_link"))') \
    || { echo "FAIL bench_copy: no clk_link period in design.json"; exit 1; }
$out/obj/bench +verilator+seed+1 +test=$run +period_ns=$period > $out/run.log 2>&1
status=$?

if [ -n "$patch_file" ]; then
    if grep -q "^BENCH FAIL" $out/run.log && ! grep -q "^BENCH PASS" $out/run.log; then
        grep -m 3 "^ERROR" $out/run.log
        echo "PASS bench_copy: run $run failed on $patch_file"
        exit 0
    fi
    echo "FAIL bench_copy: run $run did not fail on $patch_file, see $out/run.log"
    exit 1
fi

# A run passes only when it ends in BENCH PASS, with exit status 0 and no failure or simulator error.
grep "^$run \|^FIGURE" $out/run.log
if [ $status -eq 0 ] && grep -q "^BENCH PASS" $out/run.log && ! grep -q "^BENCH FAIL\|^%Error" $out/run.log; then
    echo "PASS bench_copy: run $run passed"
    exit 0
fi
grep -m 3 "^ERROR\|^%Error" $out/run.log
echo "FAIL bench_copy: run $run did not pass (exit $status), see $out/run.log"
exit 1
