puts "eco placement: [follow_edits]"
