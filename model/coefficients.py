import math

BB_RATE_MHZ = 614.4
COEFFICIENT_SUM = 64
COEFFICIENT_MIN = -32
COEFFICIENT_MAX = 31
TAPS_RANGE = range(57, 70)

# window and cutoff of sets 0, 1 and 2
SET_DESIGNS = (
    ("hamming", 24.0),
    ("blackman", 16.0),
    ("kaiser", 28.0),
)
KAISER_BETA = 5.0


def bessel_i0(x):
    total = 1.0
    term = 1.0
    k = 1
    while term > 1e-12 * total:
        term *= (x / (2 * k)) ** 2
        total += term
        k += 1
    return total


def window(kind, taps, n):
    if taps == 1:
        return 1.0
    position = n / (taps - 1)
    if kind == "hamming":
        return 0.54 - 0.46 * math.cos(2 * math.pi * position)
    if kind == "blackman":
        return (0.42 - 0.5 * math.cos(2 * math.pi * position)
                + 0.08 * math.cos(4 * math.pi * position))
    if kind == "kaiser":
        ratio = 2 * position - 1
        return bessel_i0(KAISER_BETA * math.sqrt(max(0.0, 1 - ratio * ratio))) / bessel_i0(KAISER_BETA)
    raise ValueError(kind)


def lowpass(taps, cutoff_mhz, kind):
    cutoff = cutoff_mhz / BB_RATE_MHZ
    centre = (taps - 1) / 2
    response = []
    for n in range(taps):
        offset = n - centre
        if offset == 0:
            ideal = 2 * cutoff
        else:
            ideal = math.sin(2 * math.pi * cutoff * offset) / (math.pi * offset)
        response.append(ideal * window(kind, taps, n))
    return response


def quantize(response, total=COEFFICIENT_SUM):
    # scale so that the rounded taps add up to the wanted sum or as near as symmetry allows
    nominal = total / sum(response)
    best = None
    for step in range(-400, 401):
        scale = nominal * (1 + step / 1000)
        values = [min(COEFFICIENT_MAX, max(COEFFICIENT_MIN, round(scale * h))) for h in response]
        error = abs(sum(values) - total)
        key = (error, abs(step))
        if best is None or key < best[0]:
            best = (key, values)
    return best[1]


def coefficient_set(taps, set_index):
    kind, cutoff_mhz = SET_DESIGNS[set_index]
    return quantize(lowpass(taps, cutoff_mhz, kind))


def coefficient_sets(taps):
    if taps not in TAPS_RANGE:
        raise ValueError("taps %d outside 57..69" % taps)
    return [coefficient_set(taps, s) for s in range(len(SET_DESIGNS))]


def all_sets():
    return {taps: coefficient_sets(taps) for taps in TAPS_RANGE}


if __name__ == "__main__":
    for taps, sets in all_sets().items():
        for index, values in enumerate(sets):
            print("T=%d set %d sum %d: %s" % (taps, index, sum(values), " ".join(map(str, values))))
