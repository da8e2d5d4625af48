#!/usr/bin/env bash
# codec mutant 19 of release 1.6: taken_residual reads bit 1 of enc_kind as 1. The mutated encoder is proved equal to
# rtl/'s at its ports while enc never carries kind 0, and the proof must fail without that restriction, where the two
# differ.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${1:?give the output folder}

# the proof clocks every register on clk, so each clock gate becomes the enable of its registers
prepare() {
  local folder=$1 wrapper=$2
  rm -rf "$folder" && mkdir -p "$folder"
  cp "$root/rtl/sgc_pkg.sv" "$here/clock_gate_stub.sv" "$here/encoder.ys" "$folder/"
  cp "$here/$wrapper" "$folder/wrapper.sv"
  sed -e 's/always_ff @(posedge taken_clock) begin/always_ff @(posedge clk) if (enc_valid) begin/' \
      -e 's/always_ff @(posedge counted_clock) begin/always_ff @(posedge clk) if (taken_valid) begin/' \
      -e 's/always_ff @(posedge packed_clock) begin/always_ff @(posedge clk) if (counted_valid) begin/' \
      -e 's/always_ff @(posedge chunk_clock) begin/always_ff @(posedge clk) if (packed_valid) begin/' \
      "$root/rtl/sgc_codec_encoder.sv" > "$folder/encoder.sv"
  sed -e 's/^module sgc_codec_encoder$/module sgc_codec_encoder_mutant/' \
      -e "s/taken_residual <= enc_kind == KIND_RESIDUAL;/taken_residual <= {1'b1, enc_kind[0]} == KIND_RESIDUAL;/" \
      "$folder/encoder.sv" > "$folder/mutant.sv"
  if [ "$(grep -c 'posedge clk) if' "$folder/encoder.sv")" != 4 ] || \
     [ "$(diff "$folder/encoder.sv" "$folder/mutant.sv" | grep -c '^>')" != 2 ]; then
    echo "mutant proof: the encoder no longer has the lines that the proof rewrites"; return 1
  fi
}

prepare "$out/kinds" encoder_kinds.sv || exit 1
prepare "$out/free" encoder_free.sv || exit 1
(cd "$out/kinds" && timeout 600 yosys -q -l proof.log -s encoder.ys > /dev/null 2>&1); kinds=$?
(cd "$out/free" && timeout 600 yosys -q -l proof.log -s encoder.ys > /dev/null 2>&1); free=$?
if [ $kinds != 0 ] || ! grep -q "Equivalence successfully proven" "$out/kinds/proof.log"; then
  echo "mutant proof: codec 19 was not proved without effect under the enc kinds, see $out/kinds/proof.log"; exit 1
fi
if [ $free = 0 ] || ! grep -q "unproven \$equiv cells in 'equiv_status -assert'" "$out/free/proof.log"; then
  echo "mutant proof: codec 19 did not differ with kind 0 allowed, see $out/free/proof.log"; exit 1
fi
grep -h "Found [0-9]* \$equiv cells" "$out/kinds/proof.log" | head -n 1
echo "mutant proof: codec 19 has no effect at the encoder's ports while enc carries no kind 0, and differs with it"
