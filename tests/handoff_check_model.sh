#!/bin/bash
set -u
model=$1

if [ ! -s "$model" ]; then
    echo "FAIL model: $model is missing or empty"
    echo "0 passed, 1 failed"
    exit 1
fi

# The top's timing model must time every ingress port against phy_refclk, and hwdata and every AHB-Lite
# output against hclk. A clock that the constraints define inside the block, with no port of its own,
# leaves such ports with no check at all.
awk -v model="$model" '
function verdict(name, good, text) {
    print (good ? "PASS " : "FAIL ") name ": " text
    if (good) passed++; else failed++
}
$1 ~ /^pin\("/ { pin = $1; sub(/^pin\("/, "", pin); sub(/"\).*/, "", pin); pins[pin] = 1; related = "" }
$1 ~ /^timing\(/ { related = "" }
$1 == "clock" && $3 == "true;" { clocks[pin] = 1 }
$1 == "related_pin" { related = $3; gsub(/[";]/, "", related) }
$1 == "timing_type" { kind = $3; sub(/;/, "", kind); arcs[pin, related, kind] = 1 }
END {
    verdict("clock ports", ("phy_refclk" in clocks) && ("hclk" in clocks), "phy_refclk " (("phy_refclk" in clocks) ? "clock" : "no clock") ", hclk " (("hclk" in clocks) ? "clock" : "no clock"))
    for (name in pins) {
        if (name ~ /^(in_l[0-3]_(data\[[0-9]+\]|valid)|in_sof)$/) {
            ingress++
            if (!((name, "phy_refclk", "setup_rising") in arcs) || !((name, "phy_refclk", "hold_rising") in arcs)) { ingress_missing++; if (ingress_missing <= 5) ingress_names = ingress_names " " name }
        }
        if (name ~ /^hwdata\[[0-9]+\]$/) {
            wdata++
            if (!((name, "hclk", "setup_rising") in arcs) || !((name, "hclk", "hold_rising") in arcs)) { wdata_missing++; if (wdata_missing <= 5) wdata_names = wdata_names " " name }
        }
        if (name ~ /^(hrdata\[[0-9]+\]|hreadyout|hresp)$/) {
            outputs++
            if (!((name, "hclk", "rising_edge") in arcs)) { outputs_missing++; if (outputs_missing <= 5) outputs_names = outputs_names " " name }
        }
    }
    verdict("ingress", ingress == 389 && !ingress_missing, ingress " ports, " (ingress_missing ? ingress_missing " without setup and hold against phy_refclk, such as" ingress_names : "setup and hold against phy_refclk"))
    verdict("hwdata", wdata == 32 && !wdata_missing, wdata " ports, " (wdata_missing ? wdata_missing " without setup and hold against hclk, such as" wdata_names : "setup and hold against hclk"))
    verdict("AHB-Lite outputs", outputs == 34 && !outputs_missing, outputs " ports, " (outputs_missing ? outputs_missing " without a delay from hclk, such as" outputs_names : "delay from hclk"))
    printf "%s: %d passed, %d failed\n", model, passed, failed
    exit failed > 0
}
' "$model"
