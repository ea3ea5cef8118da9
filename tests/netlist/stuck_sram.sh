#!/bin/bash
# usage: stuck_sram.sh KIT_MODEL COPY [BIT]
# The copy sticks read data bit BIT at 1 in the one instance whose path holds +stuck_macro=TEXT.
set -euo pipefail

source_model=$1
copy=$2
bit=${3:-5}

if [ ! -r "$source_model" ]; then
  echo "stuck sram: cannot read $source_model" >&2
  exit 1
fi

mkdir -p "$(dirname "$copy")"
sed -e "s/^assign A_DOUT=  *dr_a_r;/\`include \"stuck_sram.svh\"\nassign A_DOUT = stuck_on ? dr_a_r | stuck_mask : dr_a_r;/" \
    -e "s/^assign B_DOUT=  *dr_b_r;/assign B_DOUT = stuck_on ? dr_b_r | stuck_mask : dr_b_r;/" \
    "$source_model" > "$copy"

cat > "$(dirname "$copy")/stuck_sram.svh" <<EOF
wire [P_DATA_WIDTH-1:0] stuck_mask = 1 << $bit;
reg stuck_on = 1'b0;

function automatic bit path_holds(input string path, input string part);
  for (int index = 0; index + part.len() <= path.len(); index++)
    if (path.substr(index, index + part.len() - 1) == part)
      return 1'b1;
  return 1'b0;
endfunction

initial begin
  string part;
  if (\$value\$plusargs("stuck_macro=%s", part) && path_holds(\$sformatf("%m"), part)) begin
    stuck_on = 1'b1;
    \$display("stuck sram: bit $bit of %m stuck at 1");
  end
end
EOF

# every edit must have landed
if [ "$(grep -c 'stuck_on ? dr_[ab]_r' "$copy")" != 2 ] || ! grep -q 'stuck_sram.svh' "$copy"; then
  echo "stuck sram: $source_model no longer has the expected read data assignments" >&2
  exit 1
fi
