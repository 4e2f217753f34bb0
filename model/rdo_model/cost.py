"""Distortion, cost and the decision of a TU."""

COST_MAX = (1 << 32) - 1
LAMBDA_MAX = (1 << 24) - 1


def sum_squares(eps):
    return sum(value * value for row in eps for value in row)


def candidate_cost(sse, rate_total, lam):
    if not 0 <= lam <= LAMBDA_MAX:
        raise ValueError("lambda is 24 bits")
    return min(sse + ((lam * rate_total) >> 16), COST_MAX)


def decide_tu(results):
    """Index of the winner: lowest cost, then lowest candidate index."""
    if not results:
        raise ValueError("a TU has at least one candidate")
    return min(range(len(results)), key=lambda index: (results[index].cost, results[index].candidate))
