# a matrix of size n is a list of n column ints, column j the image of unit vector j


def matrix_of(step, size):
    return [step(1 << j) for j in range(size)]


def identity(size):
    return [1 << j for j in range(size)]


def apply(columns, vector):
    result = 0
    j = 0
    while vector:
        if vector & 1:
            result ^= columns[j]
        vector >>= 1
        j += 1
    return result


def multiply(left, right):
    return [apply(left, column) for column in right]


def power(columns, exponent):
    result = identity(len(columns))
    base = columns
    while exponent:
        if exponent & 1:
            result = multiply(base, result)
        base = multiply(base, base)
        exponent >>= 1
    return result


def is_prime(number):
    if number < 2:
        return False
    divisor = 2
    while divisor * divisor <= number:
        if number % divisor == 0:
            return False
        divisor += 1
    return True


def has_order(columns, order, prime_factors):
    """True when the matrix has exactly this multiplicative order.

    The factors must be the distinct primes of the order, which is checked.
    """
    product = 1
    remaining = order
    for prime in prime_factors:
        if not is_prime(prime):
            raise ValueError(f"{prime} is not prime")
        while remaining % prime == 0:
            remaining //= prime
            product *= prime
    if product != order or remaining != 1:
        raise ValueError("prime factors do not make up the order")

    unit = identity(len(columns))
    if power(columns, order) != unit:
        return False
    return all(power(columns, order // prime) != unit for prime in prime_factors)


def minimal_polynomial(columns, vector=1):
    """Minimal polynomial of the matrix on the cyclic space of vector.

    Returned as an int with bit i the coefficient of x^i. When its degree
    equals the matrix size it is the characteristic polynomial.
    """
    size = len(columns)
    krylov = [vector]
    for _ in range(size):
        krylov.append(apply(columns, krylov[-1]))

    basis = {}
    for degree, image in enumerate(krylov):
        combination = 1 << degree
        for pivot in sorted(basis, reverse=True):
            if image >> pivot & 1:
                image ^= basis[pivot][0]
                combination ^= basis[pivot][1]
        if image == 0:
            return combination
        basis[image.bit_length() - 1] = (image, combination)
    raise AssertionError("unreachable: n+1 vectors in n dimensions")
