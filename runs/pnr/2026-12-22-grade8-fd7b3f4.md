# Place and route on grade 8 at fd7b3f4, with hold and clock crossings

We ran `flow/pnr.sh 8` (seeds 1 to 4 side by side, `PNR_MINUTES=100`) on a snapshot whose RTL and flow are those of fd7b3f4: the floorplan of a1ac34d, the register slices on the MAC frame streams, the memory reset flop of the queue unit's memory side, the edge clock start's own STOP flops, and PLL A at the upper-left site on its own reference pin. We then ran `flow/hold_check.py` on seeds 3 and 2 and `flow/crossings.py` on seed 3 by hand, because the snapshot's `pnr.sh` did not yet call them. The machine ran eight engineers' work beside it (load average 16 to 36 on 15 cores).

## Result

Seeds 2 and 3 met every clock, setup and hold, with `core_clk` at 86.7 and 80.4 MHz. Seeds 1 and 4 entered router stalls again, as at a1ac34d, and we stopped both by hand after about 750 s of routing with 60,906 and 145,090 arcs left (129 and 124 s per thousand arcs), so the committed seed of that flow (seed 1) failed and the run did not meet the release bar.

| Clock | Target | Seed 2 | Seed 3 | a1ac34d seed 3 |
|---|---|---|---|---|
| `core_clk` | 75 MHz | 86.7 | 80.4 | 80.3 |
| `mem_clk` | 100 MHz | 105.4 | 108.5 | 105.3 |
| `eth_tx_clk` | 125 MHz | 148.9 | 149.9 | 192.3 |
| `eth0_rxc` | 125 MHz | 158.9 | 158.4 | 149.5 |
| `eth1_rxc` | 125 MHz | 149.1 | 156.8 | 167.0 |
| `mdm_tx_word_clk` | 62.5 MHz | 96.2 | 101.8 | 99.4 |
| `mdm_rx_word_clk` | 62.5 MHz | 96.3 | 101.8 | 95.0 |

Hold, from the routed delays with the assumed primary network skew of the note Hold timing:

| Class | Seed 3 | Seed 2 |
|---|---|---|
| same clock | 0.060 ns | 0.076 ns |
| gearbox | 0.729 ns | 0.718 ns |
| SDRAM I/O registers | 0.626 ns | 0.626 ns |
| RGMII I/O registers | 0.514 ns | 0.376 ns |

```
seed 3  Info: Max frequency for clock               '$glbnet$core_clk': 80.43 MHz (PASS at 75.00 MHz)
seed 2  Info: Max frequency for clock               '$glbnet$core_clk': 86.73 MHz (PASS at 75.00 MHz)
crossings seed 3: 167 rows, 0 over their bound, 0 unmatched
```

44,617 TRELLIS_COMB and 24,897 TRELLIS_FF of 83,640, 106 DP16KD, 167 I/O.

## Router stalls

In a stall, router1 needs a rip-up for 40 to 66% of the arcs it routes and the count of arcs left stops falling, where a normal stretch needs one for about 15%. To see where, we routed the same placements of seeds 1 and 4 with router2, which writes congestion maps. Router2 finished both in 165 and 200 s, with overused wires falling from about 300 to none in 40 iterations. Its first iterations were most congested over the host block RAMs in row 70 (columns 35 to 40, rows 64 to 69), and its most overused net was the host's register read address (41 wires at iteration 5), which fans out to one wide read multiplexer spread over the die. Router2's timing was worse: 71.3 MHz on seed 1 with that multiplexer as its worst path (14.04 ns), 72.5 MHz on seed 4, and 71.8 MHz on seed 3, whose placement router1 took to 80.4 MHz. The flow keeps router1. d1beeef gives each group of host registers its own copy of the read address and its own select stage.

## Worst paths

The worst `core_clk` path of both routed seeds is now in the framers' shared hunter (11.53 ns on seed 2, 12.43 ns on seed 3, from `read_multiframe` to the hunter's phase and busy registers). The worst `mem_clk` path runs from the queue unit's memory reset flop through the command FIFO's read side into the controller's carry chain (9.22 to 9.49 ns).

## Not checked

I/O timing was not run on this snapshot. Seeds 1 and 4 gave no routed report. The flow of this snapshot packed nothing, because its committed seed failed.

![placement, seed 3](2026-12-22-grade8-fd7b3f4-seed3.png)

The picture shows seed 3, in the colours of the earlier records.
