# Layout repair alone: the SRAM clock wires, the nets that routing left with violations and the antennas, with no
# timing repair. The whole round on run R22 had stalled in incremental global routing with 14,365 nets to
# reroute after 2,275 hold buffers and 1,851 resized cells.
puts "eco: layout repair only, no timing repair"
