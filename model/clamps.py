# Clamps reached by a burst

from collections import Counter

import bpp_model as model

PARTS = ("re", "im")


def note(counts, name, value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    for part, component in zip(PARTS, value):
        if component > high:
            counts["%s %s high" % (name, part)] += 1
        elif component < low:
            counts["%s %s low" % (name, part)] += 1


def burst_clamps(result, preamble_x, preamble_y, phasors, gain):
    """Count every step of one processed burst whose value, before its clamp
    or saturation, lies outside the clamp's range."""
    counts = Counter()
    spectra_x = [model.pairs_to_natural(result.spectra[2 * block]) for block in range(model.BLOCKS)]
    spectra_y = [model.pairs_to_natural(result.spectra[2 * block + 1]) for block in range(model.BLOCKS)]

    # accumulate the estimate, noting each sum before it saturates
    estimate = [((0, 0),) * 4 for _ in range(model.POINTS)]
    for block in range(model.BLOCKS):
        if block == model.SKIPPED_BLOCK:
            continue
        for k in range(model.POINTS):
            sign_x = model.preamble_sign(block, k)
            sign_y = sign_x * model.polarization_sign(block)
            rx = model.scale(preamble_x[k], sign_x)
            ry = model.scale(preamble_y[k], sign_y)
            x_value = spectra_x[block][k]
            y_value = spectra_y[block][k]
            products = (model.cmul(x_value, model.conj(rx)), model.cmul(x_value, model.conj(ry)),
                        model.cmul(y_value, model.conj(rx)), model.cmul(y_value, model.conj(ry)))
            updated = []
            for old, product in zip(estimate[k], products):
                total = model.cadd(old, model.cmap(lambda v: model.round_shift(v, model.PRODUCT_SHIFT), product))
                note(counts, "estimate", total, model.ESTIMATE_W)
                updated.append(model.cmap(lambda v: model.sat(v, model.ESTIMATE_W), total))
            estimate[k] = tuple(updated)
    if estimate != result.estimate:
        raise ValueError("the estimate differs from the model's own")

    # diagonal sum and timing metric
    for entry in estimate:
        total = model.cadd(entry[0], entry[3])
        note(counts, "diagonal", model.cmap(lambda v: model.round_shift(v, model.DIAG_SHIFT), total), model.DIAG_W)
    if result.peak_mag >> model.METRIC_SHIFT > (1 << model.METRIC_W) - 1:
        counts["metric high"] += 1

    # inverter weights, tap shift and taps
    for k, detail in enumerate(result.inverter):
        w1 = model.cmap(lambda v: model.round_shift(v * detail["u"], 15), model.conj(detail["dn"]))
        note(counts, "w1", w1, model.WEIGHT_W)
        w2 = model.cmap(lambda v: model.round_shift(v, 14), model.cmul(phasors[k], detail["w1"]))
        note(counts, "w2", w2, model.WEIGHT_W)
        if model.TAP_BASE_SHIFT + detail["k"] - gain > 39:
            counts["tap shift over 39"] += 1
        a, b, c, d = estimate[k]
        for entry in (d, model.cneg(b), model.cneg(c), a):
            tap = model.cmap(lambda v: model.round_shift(v, detail["shift"]), model.cmul(entry, detail["w2"]))
            note(counts, "tap", tap, model.TAP_W)
    return counts


def describe(counts):
    if not counts:
        return "no clamp reached"
    return ", ".join("%s %d" % (name, counts[name]) for name in sorted(counts))
