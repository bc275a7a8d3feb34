# Top-level testbench

The testbench drives `gisors_top` through its pins only. Two link senders drive the eight data lanes and the forwarded clock of each link, an RGMII host talks to the MAC, a SPI flash model sits on the flash pins, a PHY management model answers on MDIO, and a 25 MHz oscillator and the reset button complete the board. The testbench does not decide pass or fail itself. It writes what it saw, and the reference model's checker compares that with the scenario.

```
make -C tb/top test      # CI set, Verilator
make -C tb/top long      # longer cases, outside CI
make -C tb/top smoke     # short four-state run in Icarus
make -C tb/top coverage  # CI set with Verilator line coverage of rtl/
make -C tb/top coverage-all  # every case with line coverage, per file
make -C tb/top netlist-smoke VARIANT=count  # smoke case on the synthesized netlist (count or sum)
```

Each run prints one PASS or FAIL line per case and ends with `N passed, M failed`. The exit status is non-zero on any failure. Outputs go to `build/tb_top/<case>/`. `run.py --dut FILES` runs the bench on other sources in place of `rtl/`, and `--define` sets a probe macro for them.

## Flow of a case

A case in `tests/cases/top/<case>.json` holds two objects. `scenario` is a reference-model scenario exactly as the model's README describes it (links, frames, steps). `harness` holds the settings that only the bench knows, such as clock offsets and skew.

1. `gen_scenario.py` expands the scenario with the model's own generator and writes `link_a.txt` and `link_b.txt` (one frame a line, CRC included), `steps.txt` (one step a line) and the plusargs of the run. The frame CRC is computed twice, by the model and by a bit-serial routine in the generator, and the run stops if they differ.
2. `run.py` builds the bench once per variant and frame length and runs it. A run that passes its simulated watchdog (`timeout_us`) or its wall-clock limit fails.
3. The bench writes `observed.log`, with every time in ns. `observed.py` turns it into `observed.json` in the model's format and fails the case if the log holds a harness error or no `done` line. It exits 2 on a line it cannot parse. It also runs the batch checks below on the records, the tables and the bench's view of key extract, and exits 3 when one of them finds a mismatch.
4. `python3 -m gisors_model.check` decides the result together with the batch checks. A case passes only when both pass.

Before the first case, `run.py` runs `observed.py --self-test`, and the run fails unless the batch checks pass the ideal device's run of `filter_swap` and reject each of eight doctored inputs made from it: a bin one count high, a removed count one high, the switch one frame early and one frame late at key extract, the records' boundary one frame late, and three marker counts at a bin reset that miss the case's aim. It also runs the pause check after the reset button on the ideal device's run of `button_batch_one` with pause pins drawn by hand, and rejects a `pause_us_a` that still holds the previous batch's time and a `pause_us_b` below the time counted since the core's ctrl reset ended. `run.py --checks-only` judges the logs of an earlier run again without simulating, which is meant for a change of the checks alone.

## Harness settings

| key | default | meaning |
|---|---|---|
| `links.<a or b>.ppm` | +80 (A), -60 (B) | offset of the sender's 300 MHz forwarded clock |
| `links.<link>.skew_ui` | 1.0 | each lane gets a fixed skew drawn from 0 to this many UI |
| `links.<link>.clock_skew_ui` | 0 | extra delay of the forwarded clock |
| `links.<link>.jitter_ui` | 0.06 | uniform random jitter, plus or minus, on every data edge (200 ps peak to peak) |
| `links.<link>.clock_jitter_ui` | 0.03 | the same for the forwarded clock (100 ps peak to peak) |
| `links.<link>.reaction_words` | 64 | words from a pause change at the pin to the sender acting on it |
| `links.<link>.ignore_pause` | false | the sender never stops for pause |
| `links.<link>.seed` | 11 (A), 23 (B) | seed of the lane skews |
| `host_ppm`, `osc_ppm` | +30, 0 | offsets of the PHY receive clock and of the oscillator |
| `timeout_us` | 5000 | simulated time after which the run fails |
| `sealed_poll` | true | poll status word 0x1001 (state in bits 31:28) to wait for a seal and, before the first step, for a clean retired table after power-up. Without it a seal wait is a fixed 30 us. |
| `expect_pause` | none | per link, whether pause must be seen asserted (true) or never (false) after the link's first commit |
| `expect_flash` | none | every command seen on the flash pins other than read status (0x05), in order, as `[opcode, address]` |
| `expect_reboot` | false | whether one PROGRAMN pulse must be seen. Without it any pulse on `reboot_n` fails the case. |
| `first_access_cycles` | none | the most ctrl cycles allowed between the end of a domain reset and the next request taken |
| `phy_int` | false | hold `phy_int_n` low for the whole run |
| `preload_pause` | none | `[step, link, value]`: before that step, set the link's pause counter of the active batch to the value |
| `expect_record_bits` | none | list of `[step, word, mask, value]`: the record read by that step must hold the value under the mask at core word `word` |
| `reset_fillers` | 8 | list of `[step, count]`: the number of reads sent after that reset step (see Limits). Sending the eight takes about 4 us. |
| `expect_markers_at_bin_reset` | none | list of `[step, count]`: at the bin reset of that step at least `count` markers must be on the sort side, and the ctrl recovery must be running |
| `expect_button_pause` | false | check the pause counts of the first batch after each `button` step against the pause pins (Batch checks) |
| `expect_split` | none | list of `[step, step]`: the two record reads name adjacent batches whose boundary falls between two frames of one `send` step on each link |

## Models

The sender decides each 32-bit word a few words ahead of the line and keeps it in a ring with its start time. The lanes and the clock each replay the ring on their own timeline, so drift, skew and jitter never change the framing. Lane l carries bits 4l+3 down to 4l of every word, bit 3 first, and the clock edge sits in the middle of each bit. The sender sends training (0xFFFFFFFF, 0, 0, 0) between frames and while pause is seen, and it finishes a frame before it honours pause. A `link_loss` step abandons the frame on the line and then stops the clock for 3 us (`stop`), 500 ns (`dropout`), or gives it 200 edges 0.25 ns apart inside a 200 ns gap (`glitch`). The sender then sends 64 training periods before the next frame.

The host sends an ARP request first and retries it for up to 800 us. Register requests carry the step index as their tag and wait 100 us for the answer. Every received frame is checked for its FCS, its IPv4 header checksum, addresses, ports and lengths. Any unknown value on the RGMII transmit pins or on a control output after the first ARP reply is an error, which is what the Icarus run is for. A frame that a tx reset cuts may end with TX_ER, or stop short, with a wrong FCS, and is then noted and dropped instead of failing the case.

A second host (b) with its own MAC address (02:00:00:00:00:0B), IP address (192.168.1.11) and port (40001) sends the `write`, `read`, `command` and `poll` steps marked `"host": "b"`. It never sends ARP, because the device answers every request to the addresses it came from. Each result payload is logged with the host it was addressed to, so the checker can hold every packet to the host of its READ.

A `poll` step reads batch status every `every_ns` (1,000 ns unless given, 0 for back to back) until the state code is the one named or `limit_us` (2,000 us unless given) has passed, and only its last read is the step's response, timed at the arrival of the answer. A `button` step holds `btn_reset_n` low for `ns` and ends once the device answers ARP and a read of batch status again, which takes about 60 us after the release (the power-on count and both PLL locks). A `reset` step that names several domains writes them in one word of the domain reset register, and its event is the first rise among their resets.

The flash model answers the listed opcodes, keeps write enable and busy bits and logs every command. A program or erase at or above 0x800000 is an error of the device under test. A page program takes 20 us, a 4 KB erase 100 us and a 64 KB erase 400 us.

The PHY model answers clause 22 frames at PHY address 1, and only while `phy_reset_n` is high. It samples MDIO on the rising MDC edge and drives read data 100 ns after it. Registers 2 and 3 read 0x0022 and 0x1622, and register r otherwise starts at 0x0100 + r. A `reboot_n` pulse must fall between the accepted reboot write's request plus 65,536 ctrl cycles and its answer plus 65,538, and last 1,024 ctrl cycles within 1 ns. `phy_reset_n` must not rise before 2^19 ctrl cycles after the button is released.

A `preload` step writes each bin straight into the active table of its bank (bank `bin % 8`, address `bin / 8`), as `{sum, count}`. It is the only way to bring a count near 2^36 or a sum near 2^64 in simulation, and it is meant for idle banks, because a pair still in the bank pipeline would forward its older value over the preloaded one. The bank and table names are in the `PROBE_BANK` macro. The pause counter backdoor (`PROBE_PAUSE_COUNT`) works the same way, because a 32-bit count of microseconds takes 71 minutes to fill.

The commit log is taken from the frame-head beats at the shell to core port (`link_a_valid`, `link_a_data` in `gisors_top`), on `clk_sort`. The probes are macros at the top of `tb_top.sv`.

## Cases

| case | set | what it checks |
|---|---|---|
| basic_count | CI | SWAP, READ, repeated CLEAR and a refused CLEAR on uniform keys, records of two batches |
| stall_stride | CI | link A strides into bank 0 and must see pause, link B is uniform and must never be paused, every key counted |
| crc_drop | CI | corrupted and dropped frames on both links, a sequence wrap on B, a SWAP with traffic still queued |
| reset_sort | CI | sort reset in mid-traffic, a register access right after release, recovery in the next batch |
| drift | CI | +100 and -100 ppm senders, a forwarded clock 0.25 UI late on B, host and oscillator offsets, a hot key on B |
| smoke | Icarus | six frames a link and one read, short enough for a four-state run |
| full_read_clear | long | READ-AND-CLEAR of the whole COUNT table (103 packets) and a second SWAP on the cleared table |
| zipf_hot | long | Zipf keys on A and one hot key on B, neither link paused |
| ignore_pause | long | a striding sender that ignores pause, so frames are dropped for overflow and must be reported |
| loss_stop, loss_dropout, loss_glitch | long | each kind of clock disturbance on A while B runs on |
| reset_linka, reset_linkb, reset_bin, reset_rx, reset_tx, reset_ctrl | long | each domain reset alone in mid-traffic (tx during a READ) |
| swap_near_drop | long | a CRC error and a dropped frame shortly before SWAP with link A's FIFO full |
| sum_basic | long | the SUM variant with a corrupted frame and a hot key |
| full_frames | long | 256-word frames |
| flash_ops | long | read ID, page program and both erases at the edges of the allowed range with read-back, every protected range and six other opcodes refused with nothing on the pins, busy answers and the status bits |
| reboot | long | reboots refused for a wrong key, a wrong boot ID and a busy flash, an accepted one with its PROGRAMN delay and width, flash commands refused while it is pending |
| mdio | long | reads during the PHY reset, busy and unknown-op answers, then write and read-back at PHY 1, an absent PHY reading 0xFFFF, and the interrupt bit |
| registers | long | every outcome of the register map tables in both windows, map and read registers read back, refused commands, one-bin READ at the top of the table |
| busy_commands | long | READ, CLEAR and READ-AND-CLEAR while a READ runs, and READ and SWAP while the bin reset clears the tables, each answered status 3 as the interface requires |
| pause_saturate | long | link A's pause counter set to 2^32 - 4, 3 us short of its maximum, then a stride that pauses it, so the record shows `pause_us_a` all ones with its flag, B at 0, and the next batch clear |
| reset_mid_read | long | tx resets 300 us into a whole-table READ and READ-AND-CLEAR, and a ctrl reset 300 us into a READ, so the readout abandons a walk |
| sum_read_clear | long | SUM on uniform and Zipf keys with a sequence wrap, partial READs, a refused range, READ-AND-CLEAR of the whole table (74 packets) and of the cleared table |
| sum_saturate | long | SUM with a hot key driving a preloaded bin past both maxima, a bin brought to exactly both maxima with the flags clear, and the flags gone after CLEAR |
| sum_stride | long | SUM with both links striding into bank 0, 149 M pairs/s against its 93.75 M/s, so both must be paused and no key lost |
| sum_reset_linka ... sum_reset_ctrl | long | the seven domain resets of the COUNT cases on the SUM variant |
| filter_modes | CI | the core release word and a refused mode 3, then five filtered batches read out: inside 0 to 0x7FFF (about half the keys pass), outside 1 to 0xFFFFFFFE (only 0 and 0xFFFFFFFF pass), inside 0xFFFFFFFF alone, inside with low above high (none pass) and off with low above high (all pass). Link B's keys run from 0xFFFFFFF0 through 0xF, so every bound key is sent |
| filter_swap | CI | a SWAP 4 us into 60 frames a link between complementary filters, and a filter written right after the SWAP that only batch 4 may use. The batch checks find the first frame of batch 3 on each link and judge the frames on both sides by their own batch's filter, and `expect_split` fails the case if the switch falls outside the 60 frames |
| filter_reset_sort | CI | sort reset in mid-traffic of a filtered batch with another next filter written, so the RELOAD must carry the active filter and restart the removed counts |
| filter_reset_ctrl | long | ctrl reset in mid-traffic: the renumbered batch keeps its filter, the next filter reads as off and the batch after runs unfiltered |
| filter_reset_bin | long | bin reset in a filtered batch, with the removed counts exact while the bins are bounded |
| filter_reset_linka | long | link A reset in a filtered batch, where the keys of the lost frames are not counted as removed |
| sum_filter | long | SUM with inside and outside filters and link B's hot key on a bound, so its records pass whole in one batch and are dropped whole in the next, where its frames still count as accepted and carry a CRC error |
| f2_ctrl_reset_swap | long | both links stride on 256-word frames so a SWAP waits a long time for its frame boundary, and a ctrl reset lands in that wait; release 1.0 fails it (design review row F2) and release 1.1 passes it |
| read_destination | long | host a sends READ of two packets and host b polls batch status every 2 us and reads the batch as soon as it shows sealed. Each packet must reach the host of its own READ, and every packet of a read must arrive before an answer that shows the read over |
| sum_read_clear_destination | long | SUM, host a reads with READ-AND-CLEAR (74 packets), and host b polls until clean, swaps, polls until sealed and reads 200 bins. Host a must get all 74 packets before the clean answer, host b only its own two |
| sum_read_clear_tx_reset | long | SUM, a tx reset the moment batch status reads clean after a READ-AND-CLEAR. The read is over by then, so all 74 packets must have arrived and the record must not show `table_lost` |
| button_batch_one, sum_button_batch_one | long | batch 2 with shift 3, mask 0xFF, an outside filter and three retrains of link A, then the reset button. Batch 1 after it must use shift 0, the full mask and the filter off, carry no reset flag, bin its keys accordingly and count pause only since the release (Batch checks) |
| recovery_not_ready | long | SWAP 1 and a command word with the unknown opcode 9 while batch status reads 0x50000001 before and after, in the recovery after the button (early and 40 us into it), after a ctrl reset and after a bin reset. Each must be answered status 3 |
| reset_sort_bin_ctrl, sum_reset_sort_bin_ctrl | long | one write of the domain reset register with sort, bin and ctrl (0x4C) in mid-traffic, and in COUNT also sort and ctrl (0x44) and bin and ctrl (0x48). The renumbered batch must carry `ctrl_reset` and the flags of each other domain |
| bin_reset_in_ctrl_recovery | long | as `f2_ctrl_reset_swap`, with no filler reads after the ctrl reset and a bin reset about 3 us after it, while the recovery runs and the SWAP's and the REMARK's markers of the old epoch are still on the sort side of every bank (`expect_markers_at_bin_reset`). Batch 1 after the recovery must show `ctrl_reset`, `bin_reset` and both incomplete flags, and batch 2, the first on the old epoch's table, must hold only its own 8 frames |

## Design checks

`design_checks.sv` is bound into every case (Verilator) or run as a second root (Icarus). It fails the case with an `error` line in `observed.log` when the framer offers a link FIFO commit while `wr_ready` is low outside a write reset, or when a link path holds more epoch markers than its tag queue (nine), and when either check never saw a clock edge. Each run prints the most markers it saw in flight. The netlist run gets an empty module under the same name, because the netlist has no hierarchy.

The same module logs what the batch checks need. Every frame that key extract takes gives an `extract` line with its sequence number, the batch tag and epoch in force at its head and the number of its keys (SUM records) that the filter removed. Every marker that key extract makes and every marker that a bank pops gives a `marker` line, and every rise of the bin reset gives a `markers` line with the markers of each link on their way to each bank, split into those before the bank FIFO write (sort side, which survive a bin reset) and those in the bank FIFO. The probes use these internal names, which a change of the RTL must keep or update here: `u_extract.take_head`, `take_payload`, `in_first`, `batch_tag`, `epoch`, `removed`, `made_marker` and `made_epoch` in each link path, `fifo_wr_en` and `fifo_wr_data` in `u_sort`, `p_valid`, `p_marker`, `p_take`, `p_link`, `p_epoch`, `p_batch` and `marker_duplicate` in each `u_bank`, and `recovering`, `ctrl_clear_pending` and `seal_unknown` in `u_batch`.

A case listed in `tests/cases/top/known_failures.txt` must be rejected by the model's checker. It is then printed as `LISTED MISS` and does not fail the run, and it fails the run when it passes or cannot be built or run.

## Batch checks

These checks run in every case. Each batch retired by an accepted SWAP is followed through its record reads and the result packets that arrive while it is retired.

Every accepted frame brings `frame_words - 2` keys (COUNT) or half as many records (SUM), and each one is either counted in a bin or removed by the filter. So, in a batch whose table was read whole, the sum of the counts of all bins plus `removed_a` and `removed_b` must equal that number times `frames_accepted_a + frames_accepted_b`, plus the counts that a `preload` step wrote while the batch was active. With 256-word frames that is 254 (or 127) a frame. A batch is skipped only by one of these rules, and the skip is printed with its rule:

| rule | why the identity cannot hold |
|---|---|
| no final record | no record was read after a `wait_sealed` or an accepted READ, READ-AND-CLEAR or CLEAR, so the counts may still move |
| sort reset | the reset drops the pairs in flight and restarts the record counters |
| bin reset | the reset clears the tables and the bank FIFOs |
| table lost | the table was cleared before it was read |
| saturation | a bin, `frames_accepted` or `removed` saturated (word 0x014, or bits 0 and 6 of each half of word 0x015) |
| table not read whole | a bin that the batch's mask can reach, or a preloaded bin, was never read |

Note that a link reset, a link loss and a ctrl reset do not skip a batch. Frames cut or lost by them never reach key extract, so they are not in `frames_accepted` either, and a ctrl reset keeps the active batch's contents.

With `expect_button_pause` the first batch after each `button` step is checked against the pause pins. Its `pause_us_x`, read after the first accepted SWAP and before the batch's record is replaced, must lie within 3 us of the span from the time pause x was high after the core's ctrl reset ended (the core cannot count earlier) to the time it was high after the button's release, both up to that SWAP.

For each record read after the seal and each link, the record's range (`first_seq` to `last_seq`, `frames_accepted` frames) must be one run of frames in key extract's stream under one batch tag, and the frames just before and after the run must carry another tag. Each frame in the run must have lost exactly the keys that the record's filter removes from it, and the run's removals must add up to `removed_x`. A batch with `sort_reset` is left out, because the extract restarts its counts at the reset. Where `expect_split` names two batches, their boundary frames are printed with the keys each filter removes from them.

## End-to-end runs of the host utility

`make -C tb/top e2e` runs `host/gisors_host.py` against the top level through a UDP socket on 127.0.0.1 (`udp_bridge.cpp`, polled by `bridge_host.sv` every 250 ns of simulated time), every case of `tests/cases/e2e/`, each seed of a case with a seed list as a run of its own, `E2E_JOBS` (12) side by side, and `make -C tb/top e2e-<case>` runs the seeds of one case. `tb_e2e.sv` is the bench top, and `e2e.py` builds it, runs the utility's commands and checks the outcome. A batch case (`count`, `count_filter`, `sum_filter`) binds its link frames into batch 2 with a new map and filter and reads it with READ-AND-CLEAR, and the table and record must equal the model's. The fault cases (`count_faults`, `sum_faults`) do the same while the bridge loses, duplicates, delays and reorders datagrams both ways on a seeded schedule (`E2E_FLAGS="--fault-seed N"` changes the seed). The `*_rac_*` cases read with READ-AND-CLEAR under faults, and each loses or copies the command, its answer or one result packet on purpose. The golden case updates the flash from a whole flash image, and `update_count` and `update_sum` start the update from a running variant image, reboot through the golden image and back, and check each PROGRAMN pulse, the boot ID and the flash contents. Their `*_faults` forms aim the random faults at the page-buffer writes, the flash commands and the reboot, and `golden_late_program` and `golden_late_erase` hold a copy of a program or erase back until the device runs it again. The bridge can aim random faults at kinds of datagram (`aim`, `spare`) and aim single faults at the n-th datagram of a kind (`events`), and it logs each of them as it logs the seeded schedule. `broken_utility.py` writes broken copies of the utility (a READ-AND-CLEAR that writes lost bins as zeros, one that names them wrongly, one that clears twice) for seeing the runner's own checks fail. The bench also times every request from the receive pins to the response at the transmit pins. *Host utility against the top level in simulation* (`runs/host-e2e.md`) has the results.

## Unknown values and the netlist run

The smoke run adds `control_watch.sv` (`run.py --watch`). It watches the pause, RGMII transmit control and board outputs of the top, and the control signals between shell and core: valid, lost, credit and pause of both links, valid, last and credit of the result port, the handshake and status of the core register port and the core's ctrl reset flag. Each signal is checked at every edge of its domain's clock and on every change, from 16 edges after its domain's reset ends until that reset is asserted again. A reset that is still unknown counts as asserted, and the link pause pins count edges of the forwarded clock. An unknown value fails the case with an `error control output` line, and so does a signal whose reset never ended. Verilator has only two states, so the watch is bound into the bench there but can find nothing.

`make -C tb/top netlist-smoke VARIANT=count` (or `sum`) runs `make synth` for the variant, writes the joined netlist as Verilog with Yosys under the module name `gisors_netlist`, and runs the smoke case on it in Verilator. `netlist_top.sv` wraps the netlist as `gisors_top`, points the bench's probes at the flat names and stops at time 0 if the bench's variant or frame length differs from the netlist's. The logic cells use Yosys's own models, read where they lie under `yosys-config --datdir`. Its `ecp5/cells_sim.v` adds only a black box for DP16KD to `ecp5/common_sim.vh` and `ecp5/ccu2c_sim.vh`, so those two are read with `simcells.v`, and the block RAM and the I/O and clock primitives use the models in `sim/ecp5`. `netlist_ram.py` first drops the block RAM parameters that the DP16KD model does not take (all-zero `INITVAL_*`, pass-through `*MUX`), and any other value makes the model fail to elaborate. The netlist is built for 256-word frames and one variant, so the case runs with `--frame-words 256` and `--variant`. `NETLIST_BUILD` selects the build folder (default `build`). Note that the flip-flop model starts at its reset value, as the device does after configuration, so the netlist run does not show a missing reset. The preload and pause counter backdoors cannot reach the netlist and fail the case, and the request probe is rebuilt from the request FIFO's `rd_accept`.

## Limits

A register access travels as an Ethernet frame, so the bench cannot place it in a given cycle. Every reset step is followed by eight back-to-back reads of a register of that domain (link status for a link, batch status for sort, bin and ctrl, the ID for rx and tx), or by as many as `reset_fillers` gives. A step that names several domains reads the register of the highest one and holds the first access to that domain's release. The bench logs every request the shell takes from its request FIFO, and the case fails if none is taken within 5 us of the release, if the first one is answered with an error, or if it does not show the reset values (a link not up, batch 1 after a ctrl reset). The distance in ctrl cycles is printed as a note. It is a few cycles, not exactly the first cycle, and `first_access_cycles` turns it into a limit. Link traffic runs through every reset, so the first cycle after a reset of a link, sort or bin domain always meets a word or a beat. The `t` of a reset event is the rising edge of the domain's reset inside the shell, and of a link loss the start of the disturbance at the sender. After a bin, tx or ctrl reset, `wait_read` gives the series 200 us and then polls the status word until the retired table is sealed or clean, because a cut READ-AND-CLEAR goes on clearing without sending. `wait_idle` waits until every queued frame is sent, then for 5 us without a commit on either link and 10 us more, so it does not prove that the banks are empty. The preload backdoor depends on the bank's internal names.
