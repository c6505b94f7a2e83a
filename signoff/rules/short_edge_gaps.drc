# ============================================================================
# short_edge_gaps.drc  Gaps at short edges of the routing metals
# ============================================================================
#
# Sign-off runs this deck over the whole die (decks.own). It measures the
# spacing rules of the ASAP7 Design Rule Manual that depend on the lengths
# of the two facing edges ("M1-M3 Design Rules", applied to M2 and M3, and
# "M8-M9 Design Rules"). The flow's deck drops each gap whose marker touches
# an edge of another length class than the rule's, and the ends of two wires
# always touch their long sides, so on the drawn cases of tests/deck it
# marks none of the M2 and M3 gaps.
#
# A gap is measured between two edges of the merged metal whose outsides
# face each other and whose projections overlap. Corner-to-corner gaps
# (M2.S.6, M3.S.6) stay with the flow's deck. M1 is left out because its
# shapes are the kit's cells, whose own M1 gaps break these rules on stock
# blocks too.

source($input, $top_cell)
report("Gaps at short edges of M2, M3, M8 and M9", $report)
deep
threads(($threads || 1).to_i)

# Manual, "M1-M3 Design Rules": a tip is an edge of 36 nm or less; one
# under 24 nm is narrow.
def lower_metal(name, layer)
  edges  = layer.edges
  narrow = edges.with_length(0, 24.nm)
  middle = edges.with_length(24.nm, 36.nm + 1.dbu)
  tips   = edges.with_length(0, 36.nm + 1.dbu)
  sides  = edges.with_length(36.nm + 1.dbu, nil)
  tips.separation(sides, 25.nm, projection).output("#{name}.S.2",
    "#{name}.S.2 : Min. tip-to-side spacing, one edge <= 36 nm and the other > 36 nm : 25nm")
  middle.space(27.nm, projection).output("#{name}.S.3",
    "#{name}.S.3 : Min. tip-to-tip spacing, both edges >= 24 nm and <= 36 nm : 27nm")
  narrow.space(31.nm, projection).output("#{name}.S.4",
    "#{name}.S.4 : Min. tip-to-tip spacing, both edges < 24 nm : 31nm")
  middle.separation(narrow, 31.nm, projection).output("#{name}.S.5",
    "#{name}.S.5 : Min. tip-to-tip spacing, one edge >= 24 nm and <= 36 nm, the other < 24 nm : 31nm")
end

# Manual, "M8-M9 Design Rules": a tip is an edge under 80 nm.
def upper_metal(name, layer)
  edges = layer.edges
  tips  = edges.with_length(0, 80.nm)
  sides = edges.with_length(80.nm, nil)
  tips.separation(sides, 43.nm, projection).output("#{name}.S.2",
    "#{name}.S.2 : Min. tip-to-side spacing, one edge < 80 nm and the other >= 80 nm : 43nm")
  tips.space(46.nm, projection).output("#{name}.S.3",
    "#{name}.S.3 : Min. tip-to-tip spacing, both edges < 80 nm : 46nm")
end

lower_metal("M2", input(20, 0))
lower_metal("M3", input(30, 0))
upper_metal("M8", input(80, 0))
upper_metal("M9", input(90, 0))
