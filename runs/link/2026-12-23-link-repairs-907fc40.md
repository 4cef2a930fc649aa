# Link receiver, transmitter and rings ready repairs at 907fc40

The RTL of 33211cc (whose `rtl/` equals e23cea8) and of 907fc40, run with the benches of 907fc40. Unit benches ran in the working tree on two cores; the pin-level cases ran from `git archive 907fc40`.

## Causes and repairs

- `link_down` followed the synchronized deskew state. One inverted bit in an idle column broke a column, dropped deskew and raised `link_down` until the next marker, and the tracker declared loss of frame at once. It now follows only `clock_lost` and the modem's `LINK` report, and a link that stays out of deskew loses frames, which the tracker counts.
- The clock activity count was cleared by `rx_rst`, so a receiver reset longer than 2 us set `clock_lost`. It now has no reset and runs through `rx_rst`.
- After a core reset the activity synchronizer's rise from its reset value was taken as a toggle when the stopped count rested with bit 3 at 1. A toggle now counts only from the third core cycle after the reset.
- Each lane's disparity reset to minus, though the reset comma (K28.5 at minus) leaves it at plus. It now resets to plus.
- The control repeat timer restarted when a copy entered the transmit crossing, so copies piled up behind a frame and left back to back, also after their `ACK`. A copy now enters only an empty crossing, the timer runs once it has left, and a copy whose `ACK` has arrived is dropped unsent.
- `rings_ready` knew only the ring-loss state. It now also waits for the SDRAM controller's power-up, through a registered flag and a two-flop synchronizer.

## Results

| Case | Suite | 33211cc | 907fc40 |
|---|---|---|---|
| `link_state` | units | fail, 17 checks | pass: one lane error per inverted bit, only the cut frame lost, no clock stop cleared `clock_lost` |
| `link_disparity` | units | fail, 20 checks: one disparity error per lane after each reset | pass |
| `link_repeats` | units | fail, 12 checks: copies 0.112 to 0.352 us apart, four copies 48.1 to 48.5 us after the `ACK` | pass: copies of sequence 1 at 330.4, 338.9, 347.0, 355.1, 363.2 and 371.3 us, `ACK` at 407.2 us |
| Ethernet core `rings_ready` | eth-tests | fail: ready 0.12 us after a memory reset's release, LOAD MODE at 200 us | pass |
| `top_eth/rings_ready` | long | fail: 19 reads with the bit set before the power-up ended | pass (0.8 ms, run 44 s) |
| `idle_error.txt` | top-long | fail: loss-of-frame counter +2, AIS on all 16 A-to-B circuits | pass: loss of frame +0, code and disparity errors +1 each (run 219 s) |
| `receiver_reset.txt` | top-long | fail: loss of frame +1, AIS on the E1 circuits, a slip on each DS1 circuit | pass: loss of frame +0, fill events +2 on circuits 0 and 15 (run 243 s) |

Lines from the runs on 33211cc:

```
FAIL at 677.521 us: idle error on lane 2: link_down high for 5601 cycles from 427.735 us
FAIL at 2527.600 us: receiver reset in a frame: clock_lost high for 233 cycles from 2149.634 us
FAIL at 2937.780 us: clock stop 0: clock_lost or link_down low for 152 cycles from 2931.833 us after the core reset
FAIL at 3241.889 us: power-up: unclocked receiver cleared clock_lost or link_down for 2584 cycles from 0.300 us
FAIL lanes at 0.459 us: lane 0: symbol 1 after the reset, 0011111010, is coded for the other disparity, the running disparity being plus
sequence 1: copy 9 left 48.132 us after its ACK was delivered
FAIL tb_ethernet_core: rings_ready reads 1 0.121 us after the mem_clk reset's release, before the SDRAM took LOAD MODE at 1.127 us
FAIL image B counter 0x0300 moved by 2 since its mark, expected 0 to 0
```

Lines from the runs on 907fc40:

```
idle error on lane 2: 1 lane errors, 1 deskew losses in all, 3 frames good, 0 bad, 0 missing
receiver reset in a frame: 2 frames good, 0 bad, 1 missing
clock stop: 0 of 16 steps saw a clock after the core reset
image B counter 0x0300 moved by 0 since its mark
image B counter 0x030B moved by 1 since its mark
```

## Not checked

- `INT_STATUS` bit 5 and `SYSTEM_STATUS` bit 2 after a core reset with the forwarded clock stopped are not read at the pins; the unit bench checks `clock_lost` and `link_down`.
- The unit benches run both link ends on one clock, so no frequency offset.
- Before these RTL changes, each new check was also seen to fail on planted copies (verification plans, circuits and Ethernet).
