# Power figures at the bars of a release, with some over them

# Write figures.tsv and a sign-off report for each level into dir, each
# figure at its bar or floor, those without a limit at the release's figure,
# and each figure named in over 0.01 above its bar
BEGIN {
    FS = "\t"
    split(over, raised, " ")
    for (name in raised) lift[raised[name]] = 1
}

NR <= 2 { next }

{
    value = $3 == "shown" ? $2 : $4
    if ($1 in lift) value = sprintf("%.2f", $4 + 0.01)
    split($1, key, "/")
    if (key[1] == "power") {
        if (!(key[3] in seen)) order[++count] = key[3]
        seen[key[3]] = 1
        figure[key[3], key[2]] = value
    } else {
        printf "{\"name\": \"%s\", \"top\": \"%s\", \"figures\": {\"power_mw\": %s}}\n", key[2], key[2], value \
            > (dir "/" key[2] ".json")
    }
}

END {
    print "figure\toff\ton" > (dir "/figures.tsv")
    for (row = 1; row <= count; row++) print order[row] "\t" figure[order[row], "off"] "\t" figure[order[row], "on"] > (dir "/figures.tsv")
}
