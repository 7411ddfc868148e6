HOP = 128
WINDOW = 2 * HOP


def windows(samples_i, samples_q, valid):
    """Windows read from one stream written after a reset of the write side.

    Hop 0 starts at the first valid sample, and from there every sample takes
    one place, valid or not. Window k (k >= 1) is hops k-1 and k, and it is read
    when hop k-1 is wholly valid and hop k is wholly in the stream.

    Returns a list of (start, window_i, window_q, window_valid), where start is
    the index of sample 0 of the window in the stream. The FFT keeps only the
    windows whose window_valid is all ones.
    """
    valid = [bool(flag) for flag in valid]
    if True not in valid:
        return []
    first = valid.index(True)
    result = []
    start = first
    while start + WINDOW <= len(valid):
        if all(valid[start:start + HOP]):
            result.append((
                start,
                list(samples_i[start:start + WINDOW]),
                list(samples_q[start:start + WINDOW]),
                valid[start:start + WINDOW],
            ))
        start += HOP
    return result
