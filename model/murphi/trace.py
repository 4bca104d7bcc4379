#!/usr/bin/env python3
import re, sys

def blocks(text):
    t = text.split("The following is the error trace for the error:", 1)[1]
    t = t.split("End of the error trace.", 1)[0]
    cur, name = {}, None
    for part in t.split("----------"):
        lines = [l.strip() for l in part.strip().splitlines() if l.strip()]
        if not lines:
            continue
        head = lines[0]
        body = [l for l in lines[1:] if ":" in l]
        for l in body:
            k, v = l.split(":", 1)
            cur[k] = v
        yield head, dict(cur)

def short(v):
    return v.replace("LineT_", "L").replace("Undefined", "-").replace("true", "1").replace("false", "0")

def fmt(s):
    g = lambda k: short(s.get(k, "-"))
    out = []
    out.append("nq=%s" % g("nq"))
    out.append("tag=[%s]" % " ".join(
        ("%s%s" % (g("tag[%d].line" % w), "p" if g("tag[%d].pending" % w) == "1" else "")) if g("tag[%d].valid" % w) == "1" else "--"
        for w in (0, 1)))
    out.append("bar=%s%s" % (g("bar[0]"), g("bar[1]")))
    at = ""
    if g("at_v") == "1":
        at = "at:" + ",".join("%s/%s%s" % (g("at_l[%d]" % i), int(g("at_m[%d][0]" % i) == "1"), int(g("at_m[%d][1]" % i) == "1"))
                              for i in range(3) if g("at_l[%d]" % i) != "-")
        if g("s4v") == "1":
            at += " s4=%s" % g("s4i")
    out.append(at)
    for b in (0, 1):
        ents = []
        for i in (0, 1):
            p = "bk[%d].e[%d]." % (b, i)
            if g(p + "valid") == "1":
                ents.append("q%s:%s@s%s%s%s%s" % (g(p + "q"), g(p + "line"), g(p + "slot"),
                            "W" if g(p + "wait") == "1" else "", "S" if g(p + "served") == "1" else "",
                            ("=" + g(p + "data")) if g(p + "served") == "1" else ""))
        rq = ""
        p = "bk[%d].rq." % b
        if g(p + "valid") == "1":
            rq = " rq=q%s:%s@s%s%s" % (g(p + "q"), g(p + "line"), g(p + "slot"), "W" if g(p + "wait") == "1" else "")
        fb = ""
        if g("bk[%d].fb.valid" % b) == "1":
            fb = " fb=%s@s%s" % (g("bk[%d].fb.data" % b), g("bk[%d].fb.slot" % b))
        out.append("B%d{%s%s%s sram=%s,%s}" % (b, " ".join(ents), rq, fb, g("bk[%d].sram[0]" % b), g("bk[%d].sram[1]" % b)))
    fr = ""
    if g("freg.valid") == "1":
        fr = "freg=%s@s%s%s " % (g("freg.data"), g("freg.slot"), "(stale)" if g("fstale") == "1" else "")
    out.append("%sfst=%s%s" % (fr, g("fst"), " adv" if g("adv") == "1" else ""))
    return " ".join(x for x in out if x)

text = open(sys.argv[1]).read()
err = re.search(r"(Assertion failed:.*|deadlock.*)", text)
n = 0
for head, st in blocks(text):
    if head.startswith("Rule \"clk\""):
        n += 1
        bub = re.findall(r"b(\d): (true|false)", head)
        bb = "".join("x" if v == "true" else "." for _, v in bub)
        print("edge %2d %s %s" % (n, bb, fmt(st)))
    elif head.startswith("Rule"):
        print("        " + re.sub(r"LineT_", "L", head.replace(" fired.", "")))
print(err.group(1) if err else "")
