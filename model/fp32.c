/* FP32 arithmetic of the solver */

#include <string.h>

#include "dpd_model.h"
#include "rsqrt_table.h"

typedef unsigned __int128 u128;

#define EXPONENT(x) (((x) >> 23) & 0xFF)
#define FRACTION(x) ((x) & 0x7FFFFF)
#define SIGN(x) ((x) >> 31)

float fp32_value(uint32_t bits)
{
    float value;

    memcpy(&value, &bits, sizeof(value));
    return value;
}

uint32_t fp32_bits(float value)
{
    uint32_t bits;

    memcpy(&bits, &value, sizeof(bits));
    return bits;
}

uint32_t fp32_neg(uint32_t x)
{
    return x ^ 0x80000000u;
}

static int is_nan(uint32_t x)
{
    return EXPONENT(x) == 0xFF && FRACTION(x) != 0;
}

static int is_inf(uint32_t x)
{
    return EXPONENT(x) == 0xFF && FRACTION(x) == 0;
}

static int is_zero(uint32_t x)
{
    return EXPONENT(x) == 0;
}

static int bit_length(u128 value)
{
    int length = 0;

    while (value) {
        value >>= 1;
        length++;
    }
    return length;
}

static u128 shift_sticky(u128 value, int shift)
{
    if (shift >= 0)
        return value << shift;
    if (-shift >= 128)
        return value != 0;

    u128 lost = value & (((u128)1 << -shift) - 1);
    return (value >> -shift) | (lost != 0);
}

/* Round magnitude * 2**exponent to 24 bits, then flush or overflow */
static uint32_t round_pack(uint32_t sign, u128 magnitude, int exponent)
{
    int length = bit_length(magnitude);
    uint64_t mantissa;

    if (length > 24) {
        int shift = length - 24;
        u128 unit = (u128)1 << shift;
        u128 remainder = magnitude & (unit - 1);
        u128 half = unit >> 1;

        mantissa = (uint64_t)(magnitude >> shift);
        if (remainder > half || (remainder == half && (mantissa & 1)))
            mantissa++;
        exponent += shift;
        if (mantissa == (1u << 24)) {
            mantissa >>= 1;
            exponent++;
        }
    } else {
        mantissa = (uint64_t)magnitude << (24 - length);
        exponent -= 24 - length;
    }

    int biased = exponent + 150;
    if (biased >= 255)
        return (sign << 31) | 0x7F800000u;
    if (biased <= 0)
        return sign << 31;
    return (sign << 31) | ((uint32_t)biased << 23) | (uint32_t)(mantissa & 0x7FFFFF);
}

uint32_t fma32(uint32_t x, uint32_t y, uint32_t z)
{
    /* Flush subnormal inputs */
    if (is_zero(x))
        x &= 0x80000000u;
    if (is_zero(y))
        y &= 0x80000000u;
    if (is_zero(z))
        z &= 0x80000000u;

    if (is_nan(x) || is_nan(y) || is_nan(z))
        return FP32_NAN;

    uint32_t product_sign = SIGN(x) ^ SIGN(y);
    uint32_t z_sign = SIGN(z);

    /* Handle infinities */
    if (is_inf(x) || is_inf(y)) {
        if (is_zero(x) || is_zero(y))
            return FP32_NAN;
        if (is_inf(z) && z_sign != product_sign)
            return FP32_NAN;
        return (product_sign << 31) | 0x7F800000u;
    }
    if (is_inf(z))
        return z;

    /* Return z for a zero product */
    if (is_zero(x) || is_zero(y)) {
        if (is_zero(z))
            return (product_sign && z_sign) ? FP32_NEG_ZERO : 0;
        return z;
    }

    uint64_t product = (uint64_t)(0x800000 | FRACTION(x)) * (0x800000 | FRACTION(y));
    int product_exponent = (int)EXPONENT(x) + (int)EXPONENT(y) - 300;

    if (is_zero(z))
        return round_pack(product_sign, product, product_exponent);

    uint64_t addend = 0x800000 | FRACTION(z);
    int addend_exponent = (int)EXPONENT(z) - 150;

    /* Align both in a frame with the larger leading bit at bit 100 */
    int product_top = product_exponent + bit_length(product) - 1;
    int addend_top = addend_exponent + 23;
    int frame = (product_top > addend_top ? product_top : addend_top) - 100;
    u128 product_aligned = shift_sticky(product, product_exponent - frame);
    u128 addend_aligned = shift_sticky(addend, addend_exponent - frame);

    if (product_sign == z_sign)
        return round_pack(product_sign, product_aligned + addend_aligned, frame);
    if (product_aligned == addend_aligned)
        return 0;
    if (product_aligned > addend_aligned)
        return round_pack(product_sign, product_aligned - addend_aligned, frame);
    return round_pack(z_sign, addend_aligned - product_aligned, frame);
}

uint32_t acc_to_fp32(int64_t value)
{
    if (value == 0)
        return 0;
    if (value < 0)
        return round_pack(1, (u128)(-(value + 1)) + 1, -30);
    return round_pack(0, (u128)value, -30);
}

uint32_t rsqrt_seed(uint32_t d)
{
    uint32_t exponent = EXPONENT(d);
    uint32_t parity = (exponent & 1) ? 0 : 1;
    uint32_t index = (d >> 17) & 0x3F;
    uint32_t seed_exponent = parity ? (380 - exponent) / 2 : (379 - exponent) / 2;

    return (seed_exponent << 23) | ((uint32_t)dpd_rsqrt_table[parity][index] << 15);
}

int32_t coef_from_fp32(uint32_t x)
{
    const int32_t high = 131071;
    const int32_t low = -131072;
    uint32_t exponent = EXPONENT(x);
    int negative = SIGN(x);

    if (is_nan(x))
        return 0;
    if (is_inf(x))
        return negative ? low : high;
    if (exponent == 0)
        return 0;

    /* Scale by 2**16, which gives mantissa * 2**(exponent - 134) */
    int64_t mantissa = 0x800000 | FRACTION(x);
    int shift = 134 - (int)exponent;
    int64_t scaled;

    if (shift <= 0)
        return negative ? low : high;
    if (shift > 40)
        scaled = 0;
    else
        scaled = rne(negative ? -mantissa : mantissa, shift);
    if (scaled > high)
        return high;
    if (scaled < low)
        return low;
    return (int32_t)scaled;
}
