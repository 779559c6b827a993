/* FP32 multiply-add reference */

#include <string.h>

#include "fma_ref.h"

/* The exact sum is held as an integer of 640 bits in 32-bit limbs, little end first,
   whose bit 0 weighs 2**-300. Product bits run from 2**-298 to 2**255, so every
   operand fits with room for the carry. */
#define LIMBS 20
#define BASE_EXPONENT (-300)
#define QUIET_NAN 0x7fc00000u

typedef struct {
  uint32_t limb[LIMBS];
} wide;

static void wide_place(wide *value, uint64_t mantissa, int position)
{
  memset(value, 0, sizeof(*value));
  for (int bit = 0; bit < 64; bit++) {
    if ((mantissa >> bit) & 1u) {
      int index = position + bit;
      value->limb[index / 32] |= 1u << (index % 32);
    }
  }
}

static int wide_compare(const wide *x, const wide *y)
{
  for (int index = LIMBS - 1; index >= 0; index--) {
    if (x->limb[index] != y->limb[index]) {
      return x->limb[index] > y->limb[index] ? 1 : -1;
    }
  }
  return 0;
}

static void wide_add(wide *sum, const wide *x, const wide *y)
{
  uint64_t carry = 0;
  for (int index = 0; index < LIMBS; index++) {
    uint64_t total = (uint64_t)x->limb[index] + y->limb[index] + carry;
    sum->limb[index] = (uint32_t)total;
    carry = total >> 32;
  }
}

static void wide_subtract(wide *difference, const wide *x, const wide *y)
{
  uint64_t borrow = 0;
  for (int index = 0; index < LIMBS; index++) {
    uint64_t total = (uint64_t)x->limb[index] - y->limb[index] - borrow;
    difference->limb[index] = (uint32_t)total;
    borrow = (total >> 32) & 1u;
  }
}

static int wide_bit(const wide *value, int index)
{
  if (index < 0) {
    return 0;
  }
  return (value->limb[index / 32] >> (index % 32)) & 1u;
}

static int wide_top(const wide *value)
{
  for (int index = LIMBS * 32 - 1; index >= 0; index--) {
    if (wide_bit(value, index)) {
      return index;
    }
  }
  return -1;
}

static int wide_any_below(const wide *value, int index)
{
  for (int bit = 0; bit < index; bit++) {
    if (wide_bit(value, bit)) {
      return 1;
    }
  }
  return 0;
}

uint32_t fma_ref(uint32_t a, uint32_t b, uint32_t c, struct fma_ref_info *info)
{
  struct fma_ref_info local;
  if (!info) {
    info = &local;
  }
  memset(info, 0, sizeof(*info));

  /* Decode */
  int a_exponent = (a >> 23) & 0xff;
  int b_exponent = (b >> 23) & 0xff;
  int c_exponent = (c >> 23) & 0xff;
  uint32_t a_fraction = a & 0x7fffff;
  uint32_t b_fraction = b & 0x7fffff;
  uint32_t c_fraction = c & 0x7fffff;
  int product_sign = (int)((a ^ b) >> 31);
  int c_sign = (int)(c >> 31);
  int a_nan = a_exponent == 255 && a_fraction != 0;
  int b_nan = b_exponent == 255 && b_fraction != 0;
  int c_nan = c_exponent == 255 && c_fraction != 0;
  int a_infinite = a_exponent == 255 && a_fraction == 0;
  int b_infinite = b_exponent == 255 && b_fraction == 0;
  int c_infinite = c_exponent == 255 && c_fraction == 0;
  int a_zero = a_exponent == 0;
  int b_zero = b_exponent == 0;
  int c_zero = c_exponent == 0;
  info->shift = a_exponent + b_exponent - c_exponent - 100;

  /* Apply the NaN and infinity rules */
  if (a_nan || b_nan || c_nan) {
    info->special = 1;
    return QUIET_NAN;
  }
  if ((a_infinite && b_zero) || (a_zero && b_infinite)) {
    info->special = 1;
    return QUIET_NAN;
  }
  if (a_infinite || b_infinite) {
    info->special = 1;
    if (c_infinite && c_sign != product_sign) {
      return QUIET_NAN;
    }
    return ((uint32_t)product_sign << 31) | 0x7f800000u;
  }
  if (c_infinite) {
    info->special = 1;
    return ((uint32_t)c_sign << 31) | 0x7f800000u;
  }

  /* Place the product and the addend as exact integers, subnormals as zero */
  wide product;
  wide addend;
  memset(&product, 0, sizeof(product));
  memset(&addend, 0, sizeof(addend));
  int product_zero = a_zero || b_zero;
  if (!product_zero) {
    uint64_t mantissa = (uint64_t)(a_fraction | 0x800000u) * (b_fraction | 0x800000u);
    int weight = (a_exponent - 127) + (b_exponent - 127) - 46;
    wide_place(&product, mantissa, weight - BASE_EXPONENT);
  }
  if (!c_zero) {
    int weight = (c_exponent - 127) - 23;
    wide_place(&addend, c_fraction | 0x800000u, weight - BASE_EXPONENT);
  }

  /* Add the signed terms */
  wide magnitude;
  int sign;
  if (product_sign == c_sign) {
    wide_add(&magnitude, &product, &addend);
    sign = product_sign;
  } else if (wide_compare(&product, &addend) >= 0) {
    wide_subtract(&magnitude, &product, &addend);
    sign = product_sign;
  } else {
    wide_subtract(&magnitude, &addend, &product);
    sign = c_sign;
  }

  /* Give an exact zero its sign: negative only for two negative zeros */
  int top = wide_top(&magnitude);
  if (top < 0) {
    info->exact_zero = 1;
    int negative = product_zero && c_zero && product_sign && c_sign;
    return (uint32_t)negative << 31;
  }

  /* Round to 24 bits, nearest even */
  uint32_t kept = 0;
  for (int bit = 0; bit < 24; bit++) {
    kept |= (uint32_t)wide_bit(&magnitude, top - 23 + bit) << bit;
  }
  info->guard = wide_bit(&magnitude, top - 24);
  info->sticky = wide_any_below(&magnitude, top - 24);
  int exponent = top + BASE_EXPONENT;
  if (info->guard && (info->sticky || (kept & 1u))) {
    info->round_up = 1;
    kept++;
    if (kept == 0x1000000u) {
      info->carried = 1;
      kept = 0x800000u;
      exponent++;
    }
  }
  info->exponent = exponent;

  /* Flush or saturate outside the normal range */
  if (exponent < -126) {
    info->flushed = 1;
    return (uint32_t)sign << 31;
  }
  if (exponent > 127) {
    info->overflow = 1;
    return ((uint32_t)sign << 31) | 0x7f800000u;
  }
  return ((uint32_t)sign << 31) | ((uint32_t)(exponent + 127) << 23) | (kept & 0x7fffffu);
}
