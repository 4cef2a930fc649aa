#!/bin/sh
# Verilator lint of every unit and of the top level, and a Yosys parse of the whole design.
set -u
cd "$(dirname "$0")/.."
library=$(yosys-config --datdir)/ecp5
failed=0

lint() {
    top=$1
    shift
    if verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY --timing --top-module "$top" "$@"; then
        echo "lint $top: clean"
    else
        echo "lint $top: FAILED"
        failed=1
    fi
}

common="rtl/common/downpour_pkg.sv rtl/common/sync_bits.sv rtl/common/toggle_sync.sv rtl/common/async_fifo.sv rtl/common/stream_register.sv
        rtl/common/enc8b10b.sv rtl/common/dec8b10b.sv"

# UNITS
lint recovery_channel rtl/recovery/recovery_pkg.sv $(ls rtl/recovery/*.sv | grep -v recovery_pkg)
lint mdm_link_tx $common rtl/link/*.sv
lint mdm_link_rx $common rtl/link/*.sv
lint link_control $common rtl/link/*.sv
lint mapper $common rtl/circuit/*.sv
lint demapper $common rtl/circuit/*.sv
lint profile_table $common rtl/circuit/*.sv
lint host_unit $common rtl/circuit/circuit_ram.sv rtl/host/*.sv
lint queue_unit $common rtl/queue/queue_pkg.sv $(ls rtl/queue/*.sv | grep -v queue_pkg)
lint mac_receiver $common rtl/eth/eth_pkg.sv rtl/eth/frame_fifo.sv rtl/eth/mac_receiver.sv
lint mac_transmitter $common rtl/eth/eth_pkg.sv rtl/eth/frame_fifo.sv rtl/eth/mac_transmitter.sv
lint mdio_master rtl/common/sync_bits.sv rtl/eth/mdio_master.sv
lint framer_bank rtl/framer/framer_pkg.sv rtl/framer/framer_decode.sv rtl/framer/framer_hunter.sv rtl/framer/framer_monitor.sv \
    rtl/framer/framer_bank.sv
lint circuit_core rtl/framer/framer_pkg.sv rtl/recovery/recovery_pkg.sv $common $(ls rtl/recovery/*.sv | grep -v recovery_pkg) rtl/link/*.sv \
    rtl/circuit/*.sv rtl/host/*.sv rtl/framer/framer_decode.sv rtl/framer/framer_hunter.sv rtl/framer/framer_monitor.sv \
    rtl/framer/framer_bank.sv rtl/top/circuit_core.sv

# WHOLE DESIGN
if yosys -q -p "read_verilog -lib +/ecp5/cells_sim.v; read_slang -v $library/cells_bb.v $(tr "\n" " " < flow/design_files.txt) --top downpour_top; hierarchy -check -top downpour_top"; then
    echo "parse downpour_top: clean"
else
    echo "parse downpour_top: FAILED"
    failed=1
fi

exit $failed
