# Full-Length Runs at 7.2 Gb/s

## 1 Runs

The full-length runs are the cases of tests/top/long.list, run by `make long` in the Verilator
build of the top-level testbench with the crossing monitor. Each case drives the input pins at bit
level from the model's lane streams, compares both output links with the model bit for bit, and at
the end reads the peak level registers over SPI. The run on commit 068c7c1, whose RTL and
testbench are those of release 1.0, took 9 minutes 47 seconds of wall time including the
177-second build, three cases side by side.

| Case | Content | Simulated | Run time |
|---|---|---|---|
| full_picture | One whole 2,250-line picture (2,160 active lines of four 960-byte chunks) at 4.267 µs lines, with scattered errors and bursts | 9,808 µs | 168 s |
| full_rate_long | Three pictures of 4.267 µs lines at 7.2 Gb/s of chunks, +200 ppm, scattered errors and bursts | 1,574 µs | 31 s |
| full_rate_long_minus | The same at -200 ppm | 1,574 µs | 26 s |

## 2 Rates and Levels

The chunk rate is measured at the output pins from the chunk bytes of the sent lines and their
line starts. The coded link carries 8.96 Gb/s in every case, since every lane runs at 560 Mb/s per
pair. The figures are given in the following table.

| Case | Checks | Chunks over lines with chunks | Chunks over sent pictures | rx-to-dec FIFO peak | Deskew peak | QUEUE_LINES peak |
|---|---|---|---|---|---|---|
| full_picture | pass | 7.200 Gb/s (2,160 lines) | 6.912 Gb/s | 1 of 512 | 234 of 512 | 29 |
| full_rate_long | pass | 7.202 Gb/s (304 lines) | 6.840 Gb/s | 1 of 512 | 241 of 512 | 29 |
| full_rate_long_minus | pass | 7.199 Gb/s (304 lines) | 6.838 Gb/s | 1 of 512 | 240 of 512 | 29 |

The three cases passed 58,562 checks with none failed. The crossing monitor saw no violation in
any of them. Its closest figures were a used read 112.6 µs after the last write of its entry, and
a write 15.1 µs after the last used read, against the rule of 5 µs each way.

```
# tests/top/run.sh long: 3 cases in 392 s, 3 passed, 0 failed
  full_picture rates: chunk payload 6.912 Gb/s over the sent pictures, 7.200 Gb/s over their 2160 lines with chunks (1 sent pictures at the pins)
  full_picture levels: rx to dec FIFO peak 1 1 1 1, deskew peak 234, queue lines 29
  full_picture crossing: 544700 writes, 527418 used reads, 0 violations, closest read 112.7 us after a write, closest write 15.1 us after a read
```

The rate over the sent pictures is lower than over the lines with chunks because the 90 blank
lines of each 2,250-line picture carry no chunk. The queue held at most 29 waiting lines, within
the 32 slots of specification section 10.2.

## 3 Eight Slices

The second release added full_picture_eight to tests/top/long.list, one whole 2,250-line picture
of 2,160 active lines, each of eight 480-byte chunks, at 4.267 µs lines with scattered errors and
bursts. `make long` ran the four cases of the list from a clean clone of commit cbbce6e in 343 s
after a 217 s build, four cases side by side, and all passed (130,960 checks). The eight-slice
picture matches the model bit for bit at the pins, at 7.200 Gb/s of chunks over its active lines,
and the crossing and slot monitors saw no violation.

```
# tests/top/run.sh long: 4 cases in 343 s, 4 passed, 0 failed
full_picture_eight pass
  full_picture_eight simulated 9808 us in 220 s
  full_picture_eight rates: chunk payload 6.912 Gb/s over the sent pictures, 7.200 Gb/s over their 2160 lines with chunks (1 sent pictures at the pins)
  full_picture_eight levels: rx to dec FIFO peak 1 1 1 1, deskew peak 234, queue lines 29
  full_picture_eight crossing: 561980 writes, 527418 used reads, 0 violations, closest read 112.6 us after a write, closest write 15.3 us after a read
  full_picture_eight slots: 518400 chunk rows, 16 ring rows, 4 ring tags and 43560 descriptors written, 0 violations
```

The eight-slice lines write 518,400 chunk rows, as many as the four-slice picture, since 480-byte
chunks fill 30 rows each without padding. The peak levels are those of the four-slice picture,
because the line timing is the same. The long eight-slice full-rate cases at +200 and -200 ppm
are in the full list and passed there (runs/release_2.0, section 4).

## 4 Not Checked

The rx-to-dec FIFO peak of 1 shows that dec drains each column at once. The runs do not stall the
decoders, so they show no FIFO margin under stalls. The runs use the behavioural primitive models
and no routed delays.
