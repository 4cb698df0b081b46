# Layout repair alone: the nets that routing left with violations and the antennas, with no timing repair.
puts "eco: layout repair only, no timing repair"
