Channel census of release 4.0
=============================

The top's global route ends over the router's reserve in the north channel,
the south channel, the row gaps and the north strip (congestion record). The
channel census (``scripts/channel_census.py``, ``make channel-census``) counts
the tracks that each gcell edge offers and uses, and lists the nets that cross
each channel by unit and kind, so that a change of the RTL or the floorplan
can be judged by the nets it takes out of a cut. This record gives the census
of release 4.0's layout (run channels-4.0), which release 5.0's will be set
against.

Method
------

Run channels-4.0 read the top's global route stage of release 4.0, the build
of run release-signoff-4.0-2 (commit f8c6886), with the flow settings of that
commit::

  make channel-census CHANNEL_BUILD=/var/cache/esperite/rel40b/build/lbist_top \
    CHANNEL_SETUP=/var/cache/esperite/rel40b/repo/flow/lbist_top/setup.tcl \
    CHANNEL_OUT=/var/cache/esperite/census5/channels-4.0

It reads ``7_groute.def``, ``7_groute.guide`` (37,271 nets),
``7_groute_congestion.rpt`` and ``logs/7_groute.log`` of that build, the
platform's technology and cell LEFs, the kit's SRAM LEFs, the build's engine
abstract and the monitor's abstract, and it took 17 s. It ends
``channel-census: PASS`` and writes ``channels.txt`` and ``channels.json``.

An edge's capacity is counted as the router counts it. Tracks are the DEF's
tracks in the layer's direction. Metal4 runs at its line-to-via pitch of
0.415 um from the first DEF track, since the router closed up its tracks
(GRT-9013) and the log's second resources table gives Metal4 more resources
than the first. A track counts at an edge unless an obstruction, widened
across the track by half the wire width and the LEF's spacing and along it
by half the wire width, reaches the stretch between the two gcells' centres.
The spacing is the obstruction's own where its LEF gives one, else the
layer's spacing table at the obstruction's narrow side and its run along the
track. Obstructions are the cells' and macros' obstructions and pins, the
routing blockages, the supply straps and vias and the top's pins. The vias of
the two supply nets that meet in one gcell take the larger of their counts,
not both. The free tracks times one less the layer's adjustment, rounded
down, keep at least one track where one is free, and each signal pin of a
block adds one track on the edge out of its gcell on its own side. Usage is
the number of nets whose guide crosses the edge on the layer.

Nets are traced through the buffers, inverters and delay cells that the flow
put in, back to their root driver and on to their final sinks. The unit is
the root driver's first name part, and a gate that synthesis left unnamed
takes the unit of most of its inputs. The kind is the first of clock, scan,
read data, write data, address and control, load bus, scheduler and control,
host bus, channel bits and other that fits, by the rules that the census
prints. A net counts as driven by a repair buffer when its own driver is a
flow-made buffer outside the clock and scan enable trees and the port
buffers.

The segments are found from the macros' positions: the north, central and
south channels between the engines and the SRAM rows, the north and south
strips between the engines and the die's edges, the gaps of rows N, M and S
and the free west end of the SRAM band. Each is cut at the SRAM, engine and
gap boundaries and into pieces of about ten gcells, and the census gives each
piece's worst cut, the gcell boundary across it with the most use against
its capacity.

Calibration
-----------

At each of the report's 13 edges the census's capacity and usage equal the
router's, and the nets that cross it are the report's list. Across the die
the census's capacity lies 0.05% to 0.33% under the Derated column of the
log's last resources table on Metal2 to Metal5, and 2 tracks over it on
TopMetal1::

  layer        tracks      free  original           derated    router  difference
  Metal2          DEF   458,474   468,971  -2.24%   276,045   276,184    -139 -0.05%
  Metal3          DEF   608,445   610,323  -0.31%   464,347   465,880  -1,533 -0.33%
  Metal4       closer   532,251   538,175  -1.10%   499,115   499,370    -255 -0.05%
  Metal5          DEF   912,820   914,688  -0.20%   850,254   852,123  -1,869 -0.22%
  TopMetal1       DEF   185,191   185,189  +0.00%   185,191   185,189      +2 +0.00%

The census is held to the Derated column, on which the router routes. Its
free tracks before the adjustment stand beside the router's Original column,
2.24% under it on Metal2 and 1.10% on Metal4, which carry the blocks' pins.
That column is printed and not checked.

The report lists 13 edges of the two routing directions, and the stage's
``route:`` line and GRT-9010 count edges layer by layer::

  route: 15 gcell edges over the router's reserve (budget 63)
  [INFO GRT-9010] 15 gcell edges exceed the adjusted capacity by 17 tracks; all have free tracks.

At the report's 13 edges the census finds 15 layer edges over by 17 tracks,
as the log states. Outside the report the census finds two edges with more
use than its own capacity, where the router's capacity must be at least its
usage: Metal3 at x 1,980.0 y 655.2 um (census 11, usage 12) and Metal4 at
x 1,425.6 y 597.6 um (census 3, usage 5), both at macro corners. The census
fails where such a shortfall or a reported edge differs by more than 2
tracks, or a layer's total by more than 0.5%.

Edges over the reserve
----------------------

Capacity and usage are the router's, which the census's equal. The gcell is
the edge's first, as the report gives it. A horizontal edge leads east from
it and a vertical one north.

.. list-table::
   :header-rows: 1
   :widths: 18 4 8 22 26 22

   * - gcell x, y (um)
     - dir
     - capacity/usage
     - place
     - units
     - kinds
   * - 1,900.8, 619.2
     - H
     - 25/26
     - south channel, u_engine3 / u_record_ram6
     - u_loader3 14, u_scheduler 3, u_record_capture6 3
     - other 9, read data 6, scheduler and control 3
   * - 1,908.0, 619.2
     - H
     - 25/25
     - south channel, u_engine3 / u_record_ram6
     - u_loader3 12, u_scheduler 4, u_record_capture6 3
     - other 9, read data 6, scheduler and control 4
   * - 1,900.8, 640.8
     - H
     - 25/26
     - south channel, u_engine3 / u_record_ram6
     - u_record_capture7 13, u_loader3 8, u_record_capture6 4
     - read data 17, write data 4, other 2
   * - 1,339.2, 1,360.8
     - H
     - 27/26
     - north channel, u_record_ram1 / u_engine0
     - u_loader0 13, u_record_capture1 7, u_scheduler 2
     - write data 12, read data 9, scheduler and control 2
   * - 1,173.6, 1,353.6
     - V
     - 11/14
     - row N gap u_record_ram0|u_record_ram1
     - u_loader0 6, u_scheduler 4, u_record_capture1 2
     - write data 6, scheduler and control 4, read data 2
   * - 1,188.0, 1,353.6
     - V
     - 10/13
     - row N gap u_record_ram0|u_record_ram1
     - u_scheduler 4, u_loader0 2, top level 1
     - scheduler and control 4, other 3, write data 2
   * - 1,159.2, 943.2
     - V
     - 21/22
     - row M gap u_record_ram5|u_schedule_ram
     - u_packet_decoder 6, u_scheduler 6, u_loader2 3
     - host bus 6, scheduler and control 6, other 4
   * - 1,159.2, 1,058.4
     - V
     - 21/22
     - row M gap u_record_ram5|u_schedule_ram
     - u_scheduler 9, u_packet_decoder 4, u_loader2 4
     - scheduler and control 9, host bus 4, other 4
   * - 1,166.4, 1,058.4
     - V
     - 18/18
     - row M gap u_record_ram5|u_schedule_ram
     - u_scheduler 9, u_loader2 3, top level 2
     - scheduler and control 9, other 4, write data 3
   * - 1,159.2, 1,353.6
     - V
     - 21/22
     - row N gap u_record_ram0|u_record_ram1
     - u_loader0 13, u_record_capture1 4, u_registers 2
     - write data 10, read data 4, other 4
   * - 1,346.4, 1,375.2
     - V
     - 8/6
     - north channel, u_record_ram1 / u_engine0
     - u_schedule_capture 3, u_scheduler 2, u_loader0 1
     - scheduler and control 2, read data 2, other 1
   * - 907.2, 1,951.2
     - V
     - 9/10
     - north strip, u_engine0
     - u_engine0 4, u_retime0 3, top ports 2
     - channel bits 9, clock 1
   * - 2,224.8, 1,965.6
     - V
     - 9/10
     - north strip, u_engine1
     - top ports 3, u_retime1 3, u_engine1 2
     - channel bits 7, clock 2, scan 1

An edge can be over the reserve with usage at or under its capacity, where one
of its layers is over: at x 1,346.4 um Metal2 carries 4 nets on 3 tracks.

Segments
--------

Each row is a segment between SRAM, engine and gap boundaries, with the worst
cut of its worst piece. Layers are given as used/available tracks, and nets
as the count that crosses the cut with those that repair buffers drive.

.. csv-table::
   :header: "segment (below / above)", "span (um)", "cut (um)", "used/available", "free", "nets (repair)", "units", "kinds"
   :widths: 22 10 6 16 5 7 17 17

   "north channel, west of u_record_ram0 / u_engine0", "x 129.6-374.4", "374.4", "Metal3 29/108, Metal5 35/143", "75%", "64 (17)", "u_loader0 42, top ports 10, u_engine0 4", "other 21, write data 20, scan 11"
   "north channel, u_record_ram0 / u_engine0", "x 381.6-1,159.2", "1,108.8", "Metal3 97/100, Metal5 115/119", "3%", "212 (130)", "u_loader0 87, u_record_capture1 54, u_scheduler 25", "read data 60, write data 58, scheduler and control 42"
   "north channel, gap u_record_ram0|u_record_ram1 / u_engine0", "x 1,166.4-1,195.2", "1,188.0", "Metal3 96/109, Metal5 99/118", "14%", "194 (124)", "u_loader0 77, u_record_capture1 44, u_scheduler 36", "write data 63, scheduler and control 53, read data 44"
   "north channel, u_record_ram1 / u_engine0", "x 1,202.4-1,382.4", "1,267.2", "Metal3 99/100, Metal5 113/119", "3%", "211 (134)", "u_loader0 66, u_scheduler 51, u_record_capture1 40", "scheduler and control 61, write data 55, read data 50"
   "north channel, u_record_ram1 / gap u_engine0|u_engine1", "x 1,389.6-1,425.6", "1,389.6", "Metal3 94/101, Metal5 116/122", "6%", "209 (121)", "u_loader0 56, u_scheduler 52, u_record_capture1 30", "scheduler and control 62, write data 45, read data 43"
   "north channel, u_record_ram1 / u_engine1", "x 1,432.8-1,980.0", "1,432.8", "Metal3 78/100, Metal5 87/119", "25%", "165 (95)", "u_loader0 52, u_scheduler 50, u_record_capture1 29", "scheduler and control 54, write data 41, read data 30"
   "north channel, gap u_record_ram1|u_record_ram2 / u_engine1", "x 1,987.2-2,023.2", "2,023.2", "Metal3 94/108, Metal5 115/143", "17%", "208 (56)", "u_loader1 113, u_scheduler 46, u_packet_decoder 12", "other 52, load bus 48, scheduler and control 48"
   "north channel, u_record_ram2 / u_engine1", "x 2,030.4-2,685.6", "2,030.4", "Metal3 100/101, Metal5 115/122", "4%", "215 (59)", "u_loader1 118, u_scheduler 46, u_packet_decoder 12", "other 52, load bus 51, scheduler and control 48"
   "north channel, u_record_ram2 / east of u_engine1", "x 2,692.8-2,808.0", "2,714.4", "Metal3 9/102, Metal5 29/122", "83%", "38 (1)", "u_record_capture2 12, u_record_capture3 12, u_loader1 9", "read data 25, write data 5, other 4"
   "central channel, u_record_ram5 / u_record_ram0", "x 381.6-1,159.2", "1,152.0", "Metal3 147/169, Metal5 152/187", "16%", "298 (145)", "u_packet_decoder 86, u_host_bridge 70, u_registers 47", "host bus 156, other 81, write data 22"
   "central channel, gap u_record_ram5|u_schedule_ram / gap u_record_ram0|u_record_ram1", "x 1,166.4", "1,166.4", "Metal3 139/184, Metal5 147/226", "30%", "284 (137)", "u_packet_decoder 83, u_host_bridge 63, u_registers 46", "host bus 146, other 78, scheduler and control 17"
   "central channel, u_schedule_ram / gap u_record_ram0|u_record_ram1", "x 1,173.6-1,195.2", "1,195.2", "Metal3 137/170, Metal5 151/187", "19%", "286 (116)", "u_packet_decoder 74, u_host_bridge 68, u_registers 42", "host bus 142, other 82, scheduler and control 21"
   "central channel, u_schedule_ram / u_record_ram1", "x 1,202.4-1,584.0", "1,267.2", "Metal3 151/169, Metal5 166/187", "11%", "316 (144)", "u_host_bridge 82, u_packet_decoder 73, u_registers 49", "host bus 155, other 82, scheduler and control 27"
   "central channel, gap u_schedule_ram|u_result_ram / u_record_ram1", "x 1,591.2", "1,591.2", "Metal3 96/169, Metal5 111/187", "42%", "206 (111)", "u_packet_decoder 72, u_scheduler 35, u_result_capture 31", "host bus 73, other 45, scheduler and control 35"
   "central channel, u_result_ram / u_record_ram1", "x 1,598.4-1,980.0", "1,915.2", "Metal3 119/169, Metal5 145/187", "26%", "263 (133)", "u_result_logger 81, u_scheduler 63, u_packet_decoder 58", "other 93, scheduler and control 63, host bus 58"
   "central channel, u_result_ram / gap u_record_ram1|u_record_ram2", "x 1,987.2-2,008.8", "1,987.2", "Metal3 103/169, Metal5 122/187", "37%", "218 (119)", "u_result_logger 64, u_packet_decoder 57, u_scheduler 42", "other 79, host bus 57, scheduler and control 42"
   "central channel, gap u_result_ram|u_record_ram3 / gap u_record_ram1|u_record_ram2", "x 2,016.0-2,023.2", "2,023.2", "Metal3 116/181, Metal5 137/226", "38%", "250 (150)", "u_scheduler 68, u_result_logger 63, u_packet_decoder 56", "scheduler and control 68, other 67, host bus 56"
   "central channel, u_record_ram3 / u_record_ram2", "x 2,030.4-2,808.0", "2,030.4", "Metal3 117/169, Metal5 138/187", "28%", "251 (153)", "u_scheduler 68, u_result_logger 67, u_packet_decoder 56", "other 72, scheduler and control 68, host bus 56"
   "south channel, u_engine2 / west of u_record_ram4", "x 129.6-374.4", "374.4", "Metal3 30/107, Metal5 38/133", "72%", "68 (38)", "u_loader2 22, u_record_capture5 22, u_packet_decoder 12", "read data 24, host bus 12, write data 12"
   "south channel, u_engine2 / u_record_ram4", "x 381.6-1,159.2", "835.2", "Metal3 75/100, Metal5 91/112", "22%", "163 (45)", "u_loader2 35, u_scheduler 33, u_record_capture4 31", "read data 44, other 36, scheduler and control 33"
   "south channel, u_engine2 / gap u_record_ram4|u_record_ram6", "x 1,166.4-1,195.2", "1,166.4", "Metal3 55/109, Metal5 62/133", "52%", "115 (47)", "u_scheduler 48, u_packet_decoder 22, u_loader3 12", "scheduler and control 51, host bus 22, other 18"
   "south channel, u_engine2 / u_record_ram6", "x 1,202.4-1,382.4", "1,346.4", "Metal3 73/99, Metal5 81/109", "26%", "152 (46)", "u_loader3 35, u_scheduler 33, u_registers 20", "other 56, scheduler and control 33, host bus 23"
   "south channel, gap u_engine2|u_engine3 / u_record_ram6", "x 1,389.6-1,425.6", "1,389.6", "Metal3 80/100, Metal5 87/112", "21%", "166 (52)", "u_loader3 42, u_scheduler 32, u_registers 29", "other 64, scheduler and control 32, host bus 23"
   "south channel, u_engine3 / u_record_ram6", "x 1,432.8-1,980.0", "1,908.0", "Metal3 99/99, Metal5 108/109", "0%", "207 (91)", "u_loader3 104, u_record_capture7 45, u_record_capture6 24", "read data 69, write data 39, other 38"
   "south channel, u_engine3 / gap u_record_ram6|u_record_ram7", "x 1,987.2-2,023.2", "1,987.2", "Metal3 91/99, Metal5 96/109", "10%", "187 (96)", "u_loader3 88, u_record_capture7 60, u_scheduler 15", "read data 60, write data 46, other 30"
   "south channel, u_engine3 / u_record_ram7", "x 2,030.4-2,685.6", "2,030.4", "Metal3 96/100, Metal5 106/112", "5%", "201 (132)", "u_loader3 86, u_record_capture7 61, u_scheduler 27", "read data 62, write data 60, scheduler and control 29"
   "south channel, east of u_engine3 / u_record_ram7", "x 2,692.8-2,808.0", "2,692.8", "Metal3 10/107, Metal5 25/133", "85%", "35 (20)", "u_loader3 17, u_record_capture7 12, top ports 3", "write data 17, read data 13, scan 3"
   "north strip, west of u_engine0", "x 7.2-122.4", "122.4", "Metal3 14/218, Metal5 11/267", "95%", "24 (7)", "top ports 13, u_retime0 8, u_engine0 3", "channel bits 14, scan 9, clock 1"
   "north strip, u_engine0", "x 129.6-1,382.4", "1,375.2", "Metal3 65/213, Metal5 35/260", "79%", "93 (12)", "top ports 29, u_retime0 29, g_domain_clock[0] 16", "channel bits 54, other 19, scan 10"
   "north strip, gap u_engine0|u_engine1", "x 1,389.6-1,425.6", "1,389.6", "Metal3 46/198, Metal5 35/215", "80%", "77 (13)", "top ports 29, u_retime0 20, u_engine0 8", "channel bits 44, other 14, scan 10"
   "north strip, u_engine1", "x 1,432.8-2,685.6", "1,785.6", "Metal3 54/198, Metal5 30/215", "80%", "81 (15)", "u_retime1 38, top ports 19, u_engine1 17", "channel bits 64, scan 10, clock 6"
   "north strip, east of u_engine1", "x 2,692.8-2,808.0", "2,692.8", "Metal3 29/213, Metal5 11/260", "92%", "40 (1)", "u_retime1 20, top ports 11, u_engine1 7", "channel bits 34, clock 3, scan 3"
   "south strip, west of u_engine2", "x 7.2-122.4", "108.0", "Metal3 80/207, Metal5 61/226", "67%", "138 (7)", "u_retime2 64, u_engine2 39, top ports 30", "channel bits 121, scan 12, clock 5"
   "south strip, u_engine2", "x 129.6-1,317.6", "309.6", "Metal3 87/197, Metal5 77/215", "60%", "160 (16)", "u_retime2 86, u_engine2 50, top ports 18", "channel bits 141, scan 12, clock 7"
   "south strip, u_monitor / u_engine2", "x 1,324.8-1,382.4", "1,324.8", "Metal3 42/100, Metal5 38/122", "64%", "80 (6)", "u_retime2 24, u_engine2 23, top ports 11", "channel bits 47, other 19, scan 7"
   "south strip, u_monitor / gap u_engine2|u_engine3", "x 1,389.6-1,425.6", "1,389.6", "Metal3 24/94, Metal5 20/104", "78%", "44 (19)", "u_monitor_if 19, top ports 9, g_domain_clock[2] 6", "other 33, scan 8, clock 2"
   "south strip, u_monitor / u_engine3", "x 1,432.8-1,497.6", "1,497.6", "Metal3 35/100, Metal5 48/122", "63%", "82 (8)", "u_engine3 25, u_retime3 24, top ports 11", "channel bits 49, other 20, scan 9"
   "south strip, u_engine3", "x 1,504.8-2,685.6", "2,548.8", "Metal3 63/197, Metal5 94/215", "62%", "152 (6)", "u_retime3 75, u_engine3 52, top ports 15", "channel bits 138, clock 5, scan 5"
   "south strip, east of u_engine3", "x 2,692.8-2,808.0", "2,707.2", "Metal3 50/207, Metal5 77/226", "71%", "120 (5)", "u_retime3 58, u_engine3 43, top ports 14", "channel bits 110, clock 5, scan 5"
   "row N gap u_record_ram0|u_record_ram1", "y 1,173.6-1,353.6", "1,353.6", "Metal2 33/36, Metal4 64/70, TopMetal1 8/8", "8%", "105 (64)", "u_scheduler 31, u_loader0 23, u_record_capture1 14", "scheduler and control 31, other 24, read data 20"
   "row N gap u_record_ram1|u_record_ram2", "y 1,173.6-1,353.6", "1,209.6", "Metal2 32/36, Metal4 56/66, TopMetal1 2/7", "17%", "90 (59)", "u_scheduler 40, u_loader1 17, u_record_capture3 11", "scheduler and control 40, read data 15, write data 13"
   "row M gap u_record_ram5|u_schedule_ram", "y 878.4-1,065.6", "1,065.6", "Metal2 14/12, Metal4 22/22, TopMetal1 4/5", "-3%", "40 (35)", "u_scheduler 18, u_loader2 7, u_packet_decoder 5", "scheduler and control 18, other 8, host bus 6"
   "row M gap u_schedule_ram|u_result_ram", "y 878.4-1,065.6", "950.4", "Metal2 6/12, Metal4 15/22, TopMetal1 0/1", "40%", "21 (11)", "u_scheduler 6, u_packet_decoder 5, u_registers 3", "host bus 7, other 6, scheduler and control 6"
   "row M gap u_result_ram|u_record_ram3", "y 878.4-1,065.6", "1,065.6", "Metal2 9/13, Metal4 18/22, TopMetal1 2/5", "28%", "29 (27)", "u_scheduler 23, u_registers 2, u_record_capture3 2", "scheduler and control 23, other 2, read data 2"
   "row S gap u_record_ram4|u_record_ram6", "y 662.4-849.6", "705.6", "Metal2 27/36, Metal4 62/70, TopMetal1 5/8", "18%", "94 (72)", "u_scheduler 29, u_loader2 16, u_packet_decoder 15", "scheduler and control 29, host bus 23, write data 19"
   "row S gap u_record_ram6|u_record_ram7", "y 662.4-849.6", "662.4", "Metal2 21/36, Metal4 39/66, TopMetal1 0/7", "45%", "58 (51)", "u_loader3 24, u_scheduler 22, u_registers 5", "scheduler and control 22, write data 19, other 8"
   "west end of the SRAM band", "y 662.4-1,353.6", "1,044.0", "Metal2 119/411, Metal4 199/755, TopMetal1 12/91", "74%", "295 (94)", "u_packet_decoder 147, u_response_output 51, top ports 38", "host bus 147, other 69, scan 24"

Against the release target of 20% free at every worst cut, the same run with
``CHANNEL_FLAGS='--free-share 0.2'`` fails 37 of the 229 pieces, in 16 of
the 47 segments: six of the north channel, three of the central channel and
three of the south channel, both gaps of row N, row M's west gap and row S's
west gap.

Findings
--------

At the mouth of row N's west gap the north channel's pieces from x 1,101.6
to 1,425.6 um carry 194 to 212 nets at their worst cuts. They keep 3% to 6%
of their tracks free on both sides of the mouth and 14% in it, where the
gap's gcell row adds Metal3 tracks. Loader 0's nets lead in every piece (56
to 87), with the scheduler's (25 to 54) and SRAM 1's capture registers' (30
to 54). By kind they are write data to the SRAMs' A_DIN pins (45 to 63),
scheduler and control nets (42 to 64) and read data (43 to 60), and repair
buffers drive 121 to 137 of them. The same mix fills the channel over SRAM 0
from x 813 um on (5% to 12% free), where read data leads. The crowding is
therefore the length of loader 0's buses with domain 0's second SRAM, which
run both ways along the channel, with the scheduler's control joining where
it leaves row N's west gap (8% free at the gap's top, the scheduler's 31 of
105 nets).

The north strip's two edges (x 907.2 and 2,224.8 um) are upright edges over
by one Metal2 track, on which Metal2 keeps 3 of its tracks and Metal4 6.
Their nets are channel bits of engines 0 and 1, their retiming registers and
ports (9 and 7 of 10), with clock and scan enable leaves. Along the strip
the worst cuts keep 79% to 95% free, so the strip lacks only upright room at
these spots, between the engines' channel pins and the stations above them.

The south channel's three edges lie over the east part of SRAM 6, at x
1,900.8 to 1,915.2 um, where the worst cut (x 1,908.0 um) uses 99 of 99
Metal3 and 108 of 109 Metal5 tracks. Of its 207 nets 104 are loader 3's, 69
are SRAM 6's and SRAM 7's read data through their capture registers and 39
are write data, so loader 3's buses to domain 3's two SRAMs fill it as loader
0's fill the north channel. Row M's west gap is over on Metal2 at its top (14
of 12 tracks), with the scheduler's nets leading.

The figures put the overflow on the record buses between a loader and its
domain's SRAMs, and on the scheduler's control through the row gaps. Repair
buffers drive 121 to 137 of the about 210 nets at the north channel's mouth
and 91 of the 207 at the south channel's spot. The central channel carries
the host bus (142 to 156 nets at x 381 to 1,584 um) and keeps 11% to 30%
free.

Final ECO report
----------------

The ECO stage writes no route guides and its log no resources table, so the
census does not run on its report (``10_eco_congestion.rpt``), of which the
stage's log states::

  [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.

``make channel-census`` with ``CHANNEL_STAGE=10_eco`` ends::

  channel-census: FAIL guide: /var/cache/esperite/rel40b/build/lbist_top/10_eco.guide is missing

and the script called with the global route's guides in their place
(``--guide .../7_groute.guide``, the other inputs those of the ECO stage)
ends::

  channel-census: FAIL log: /var/cache/esperite/rel40b/build/lbist_top/logs/10_eco.log has no GRT-0053 resources table

Without guides the census can neither count the usage by layer nor find the
nets of a cut, and without the table it cannot hold its capacity to the
router's. The ECO report's edges are therefore given only by the report.

What was not checked
--------------------

The census compares its capacity with the router's at the reported edges and
in the layer totals only. The router's capacity at other edges is bounded
only where the router reports no overflow. The kinds and units rest on the
DEF's connectivity and names, and a net that the rules do not place is
counted as other. The test cases (``make test-channel-census``,
``tests/cases/channel_census``) plant a missing report, an unread report line,
a capacity 5 tracks off the router's, a worst cut under a free share of 70%,
an unread guide line and a log without its ``route:`` line, and the census
fails on each.

Release 5.0
-----------

Release 5.0's trial layouts were counted with the census of the first
route's guides and DEF, which the global route stage now writes
(``--first-pass``, judged against the stage's first GRT-9010 line), and of the
final route, as for release 4.0. The table gives each channel's and row
gap's worst cut in release 4.0's final route (run channels-4.0) and in the
flow's own placement of trial-5.0-8 (``runs/respin_5_0.rst``), whose census
matched the router at every reported edge: used and available tracks summed
over the layers of the cut's direction, and the share free.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20 30

   * - segment
     - release 4.0, final route
     - trial-5.0-8, first route
     - trial-5.0-8, final route
     - leading units at the first route
   * - north channel
     - x 1,108.8: 212 / 219, 3%
     - x 2,030.4: 223 / 223, 0%
     - x 2,030.4: 221 / 223, 1%
     - ``u_record_capture2`` 52, ``u_loader1`` 48, ``u_record_capture3`` 41
   * - central channel
     - x 1,267.2: 317 / 356, 11%
     - x 1,108.8: 397 / 406, 2%
     - x 1,108.8: 370 / 406, 9%
     - ``u_host_bridge`` 91, ``u_packet_decoder`` 75, ``u_scheduler`` 51
   * - south channel
     - x 1,908.0: 207 / 208, 0%
     - x 590.4: 184 / 212, 13%
     - x 633.6: 171 / 208, 18%
     - ``u_record_capture4`` 50, ``u_record_capture5`` 49, ``u_loader2`` 48
   * - row N's west gap
     - 105 / 114, 8%
     - 142 / 192, 26%
     - 116 / 192, 40%
     - ``u_start_check`` 25, ``u_scheduler`` 25, ``u_packet_decoder`` 23
   * - row N's east gap
     - 90 / 109, 17%
     - 153 / 186, 18%
     - 148 / 186, 20%
     - ``u_record_capture3`` 59, ``u_scheduler`` 38, ``u_packet_decoder`` 20
   * - row M's gap beside ``u_record_ram5``
     - 40 / 39, -3%
     - 89 / 96, 7%
     - 64 / 96, 33%
     - ``u_registers`` 22, ``u_packet_decoder`` 21, ``u_scheduler`` 19
   * - row M's other gaps
     - 21 / 35, 40%; 29 / 40, 28%
     - 26 / 66, 61%; 33 / 67, 51%
     - 62%; 52%
     - ``u_scheduler``, ``u_loader3``
   * - row S's gaps
     - 94 / 114, 18%; 60 / 109, 45%
     - 108 / 192, 44%; 70 / 186, 62%
     - 58%; 61%
     - ``u_registers``, ``u_scheduler``

The wider row gaps have room now, and the north and south channels lost the
loaders' write data and the second run of each load word along them. At the
first route 22 of the 227 pieces keep under a fifth of their tracks free,
against 37 of 229 in release 4.0's final route. The tightest cuts are where
release 5.0's trial-5.0-5 left them: the north channel at engine 1's load pins,
where SRAM 2's and SRAM 3's words for both the load bus and the host read
return meet SRAM 2's own capture registers and engine 1's control nets, and
the central channel beside the host bridge, where the decoder's bus and
returns, the registers' settings and the schedule table's captures pass.
Neither target of release 5.0 is met at these cuts (``signoff/pending``).
