# Timing view with the clock tree paths of clk delayed

# Add delay ps to every rising and falling value of the clock tree paths on
# pin clk, and print every other line as it is
/^ *pin\(/ { clock = ($0 ~ /pin\("?clk"?\)/) }
/^ *timing\(\)/ { tree = 0 }
/timing_type : (min|max)_clock_tree_path;/ { tree = clock }
tree && /values\("/ {
    match($0, /"[^"]*"/)
    count = split(substr($0, RSTART + 1, RLENGTH - 2), value, ",")
    text = ""
    for (position = 1; position <= count; position++) text = text (position > 1 ? "," : "") (value[position] + delay)
    $0 = substr($0, 1, RSTART) text substr($0, RSTART + RLENGTH - 1)
    moved++
}
{ print }
END { if (!moved) { print "clock_view_late: no clock tree path on clk" > "/dev/stderr"; exit 1 } }
