#!/bin/bash
set -u
abstract=$1

if [ ! -s "$abstract" ]; then
    echo "FAIL abstract: $abstract is missing or empty"
    echo "0 passed, 1 failed"
    exit 1
fi

# The top's pins against the sides of the floorplan: ingress on the north edge over each lane in lane order,
# AHB-Lite in the middle of the north edge, scan on the west edge, phy_refclk on the west edge at the PHY's
# height, no signal pin on the south edge, where the PHY lies, with the analog supply over it. Lane l's
# partition spans x = 13.5 + 105 l to 111.5 + 105 l, and the PHY x = 10 to 430 and y = 0 to 60.
awk '
function side(x1, y1, x2, y2) {
    if (y2 >= height - 0.001) return "north"
    if (y1 <= 0.001) return "south"
    if (x1 <= 0.001) return "west"
    if (x2 >= width - 0.001) return "east"
    return "inside"
}
function verdict(name, good, text) {
    print (good ? "PASS " : "FAIL ") name ": " text
    if (good) passed++; else failed++
}
$1 == "SIZE" { width = $2; height = $4 }
$1 == "PIN" { pin = $2; use = ""; layer = "" }
pin != "" && $1 == "USE" { use = $2; sub(/;/, "", use) }
pin != "" && $1 == "LAYER" { layer = $2 }
pin != "" && $1 == "RECT" {
    x1 = $2; y1 = $3; x2 = $4; y2 = $5
    base = pin; sub(/\[[0-9]+\]$/, "", base)
    if (use == "POWER" || use == "GROUND") {
        supply[pin] = use
        if (!(pin in low_x) || x1 < low_x[pin]) low_x[pin] = x1
        if (!(pin in high_x) || x2 > high_x[pin]) high_x[pin] = x2
        if (!(pin in high_y) || y2 > high_y[pin]) high_y[pin] = y2
        next
    }
    sides[base] = sides[base] " " side(x1, y1, x2, y2)
    if (!(base in left) || x1 < left[base]) left[base] = x1
    if (!(base in right) || x2 > right[base]) right[base] = x2
    if (!(base in top) || y2 > top[base]) top[base] = y2
}
$1 == "END" && $2 == pin { pin = "" }
$1 == "OBS" { obstructions = 1 }
obstructions && $1 == "LAYER" { layer = $2 }
obstructions && $1 == "RECT" && ($4 - $2) * ($5 - $3) >= 0.99 * width * height { covered[layer] = 1 }
obstructions && $1 == "RECT" && layer == "M9" && $2 <= 10 && $3 <= 0 && $4 >= 429.9 && $5 >= 60 { over_phy = 1 }
END {
    if (!width) { print "FAIL abstract: no SIZE"; print "0 passed, 1 failed"; exit 1 }
    for (base in sides) {
        split(sides[base], list, " ")
        where = list[1]
        for (k in list) if (list[k] != where) where = "several"
        at[base] = where
    }

    # INGRESS
    for (lane = 0; lane < 4; lane++) {
        data = "in_l" lane "_data"; valid = "in_l" lane "_valid"
        good = at[data] == "north" && at[valid] == "north" && left[data] >= 13.5 + 105 * lane && \
            right[valid] <= 111.5 + 105 * lane && right[data] <= 111.5 + 105 * lane && left[valid] >= 13.5 + 105 * lane
        verdict("ingress lane " lane, good, sprintf("%s, x %.2f to %.2f", at[data], left[data], right[valid]))
        if (lane > 0) {
            verdict("lane order " lane - 1 " " lane, left[data] > right["in_l" lane - 1 "_data"], \
                sprintf("lane %d ends at %.2f, lane %d starts at %.2f", lane - 1, right["in_l" lane - 1 "_data"], lane, left[data]))
        }
    }
    verdict("in_sof", at["in_sof"] == "north", at["in_sof"])

    # AHB-LITE
    split("hclk hresetn hsel haddr htrans hwrite hsize hburst hprot hmastlock hwdata hready hrdata hreadyout hresp", ahb, " ")
    good = 1; text = ""
    for (k in ahb) {
        name = ahb[k]
        if (at[name] != "north" || left[name] < width / 3 || right[name] > 2 * width / 3) { good = 0; text = text " " name "=" at[name] }
    }
    verdict("AHB-Lite", good, good ? "north, middle third" : "misplaced:" text)

    # SCAN AND CLOCK
    split("scan_clk test_mode scan_en scan_in scan_out", scan, " ")
    good = 1; text = ""
    for (k in scan) if (at[scan[k]] != "west") { good = 0; text = text " " scan[k] "=" at[scan[k]] }
    verdict("scan", good, good ? "west" : "misplaced:" text)
    verdict("phy_refclk", at["phy_refclk"] == "west" && top["phy_refclk"] <= 60, \
        sprintf("%s, y up to %.2f", at["phy_refclk"], top["phy_refclk"]))

    # SOUTH EDGE AND SUPPLIES
    text = ""
    for (base in at) if (at[base] == "south" || at[base] == "several" || at[base] == "inside") text = text " " base "=" at[base]
    verdict("south edge", text == "", text == "" ? "no signal pin" : "pins:" text)
    verdict("core supply", supply["VDD"] == "POWER" && supply["VSS"] == "GROUND", "VDD " supply["VDD"] ", VSS " supply["VSS"])
    good = supply["AVDD"] == "POWER" && supply["AVSS"] == "GROUND"
    for (name in supply) if (name ~ /^AV/ && (low_x[name] < 10 || high_x[name] > 430 || high_y[name] > 60)) good = 0
    verdict("analog supply", good, sprintf("AVDD %s, AVSS %s, over the PHY up to y %.2f", supply["AVDD"], supply["AVSS"], high_y["AVDD"]))

    # OBSTRUCTIONS
    text = ""
    for (metal = 1; metal <= 8; metal++) if (!(("M" metal) in covered)) text = text " M" metal
    verdict("obstructions", text == "", text == "" ? "M1 to M8 over the die" : "not covered:" text)
    verdict("over the PHY", over_phy, over_phy ? "M9 blocked" : "M9 open")

    printf "%d passed, %d failed\n", passed, failed
    exit failed > 0
}
' "$abstract"
