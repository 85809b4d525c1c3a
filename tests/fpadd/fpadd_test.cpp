#include <cfenv>
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <algorithm>
#include <random>
#include <string>
#include <vector>

#include "Vvred_fpadd.h"
#include "verilated.h"

#pragma STDC FENV_ACCESS ON

namespace {

struct Operands {
  uint64_t a;
  uint64_t b;
  bool a_null;
  bool b_null;
  const char* kind;
};

struct Result {
  uint64_t sum;
  bool null;
  unsigned flags;
};

struct Pending {
  Operands operands;
  Result expected;
  uint64_t cycle;
  unsigned carried;
};

const uint64_t canonical_nan = 0x7ff8000000000000ull;

uint64_t bits_of(double value) {
  uint64_t bits;
  std::memcpy(&bits, &value, sizeof bits);
  return bits;
}

double double_of(uint64_t bits) {
  double value;
  std::memcpy(&value, &bits, sizeof value);
  return value;
}

// host binary64 add as the reference, nulls per the specification
Result reference(const Operands& op) {
  if (op.a_null && op.b_null) return {0, true, 0};
  if (op.a_null) return {op.b, false, 0};
  if (op.b_null) return {op.a, false, 0};

  volatile double x = double_of(op.a);
  volatile double y = double_of(op.b);
  std::feclearexcept(FE_ALL_EXCEPT);
  volatile double z = x + y;
  int raised = std::fetestexcept(FE_ALL_EXCEPT);

  uint64_t sum = bits_of(z);
  if (std::isnan(z)) sum = canonical_nan;
  unsigned flags = 0;
  if (raised & FE_INVALID) flags |= 16;
  if (raised & FE_DIVBYZERO) flags |= 8;
  if (raised & FE_OVERFLOW) flags |= 4;
  if (raised & FE_UNDERFLOW) flags |= 2;
  if (raised & FE_INEXACT) flags |= 1;
  return {sum, false, flags};
}

uint64_t pack(uint64_t sign, uint64_t exponent, uint64_t fraction) {
  return (sign << 63) | ((exponent & 0x7ff) << 52) | (fraction & 0xfffffffffffffull);
}

uint64_t exponent_of(uint64_t bits) { return (bits >> 52) & 0x7ff; }
uint64_t effective_exponent(uint64_t bits) { return exponent_of(bits) == 0 ? 1 : exponent_of(bits); }
bool is_finite(uint64_t bits) { return exponent_of(bits) != 0x7ff; }
bool is_zero(uint64_t bits) { return (bits & ~(1ull << 63)) == 0; }
bool is_subnormal(uint64_t bits) { return exponent_of(bits) == 0 && !is_zero(bits); }

// a tie is found from the exact rounding error of the host sum
bool is_tie(uint64_t a, uint64_t b, bool* away) {
  volatile double x = double_of(a);
  volatile double y = double_of(b);
  volatile double sum = x + y;
  if (!std::isfinite(sum)) return false;
  volatile double back = sum - x;
  volatile double error = (x - (sum - back)) + (y - back);
  if (error == 0) return false;
  double neighbour = std::nextafter(sum, error > 0 ? INFINITY : -INFINITY);
  *away = (error > 0) != (sum > 0);
  return std::fabs(error) * 2 == std::fabs(neighbour - sum);
}

// the operand and result classes that the run must reach
void classify(const Operands& op, const Result& r, std::map<std::string, uint64_t>& cover) {
  if (op.a_null && op.b_null) { cover["both null"]++; return; }
  if (op.a_null || op.b_null) { cover["one null"]++; return; }
  for (uint64_t x : {op.a, op.b}) {
    if (x == 0) cover["operand +0"]++;
    if (x == (1ull << 63)) cover["operand -0"]++;
    if (is_subnormal(x)) cover["operand subnormal"]++;
    if ((x & ~(1ull << 63)) == 0x7fefffffffffffffull) cover["operand largest finite"]++;
    if ((x & ~(1ull << 63)) == 0x7ff0000000000000ull) cover["operand infinity"]++;
    if (!is_finite(x) && (x & 0xfffffffffffffull) && (x & (1ull << 51))) cover["operand quiet nan"]++;
    if (!is_finite(x) && (x & 0xfffffffffffffull) && !(x & (1ull << 51))) cover["operand signaling nan"]++;
  }
  if (!is_finite(op.a) || !is_finite(op.b)) return;

  bool subtract = ((op.a ^ op.b) >> 63) != 0;
  uint64_t high = std::max(effective_exponent(op.a), effective_exponent(op.b));
  uint64_t low = std::min(effective_exponent(op.a), effective_exponent(op.b));
  uint64_t result_exponent = exponent_of(r.sum);
  bool nonzero = !is_zero(op.a) && !is_zero(op.b);
  if (r.flags & 4) cover["overflow"]++;
  if (is_subnormal(r.sum)) cover["result subnormal"]++;
  if (is_subnormal(op.a) && is_subnormal(op.b) && result_exponent == 1) cover["subnormals give normal"]++;
  if (nonzero && is_zero(r.sum)) cover["exact cancellation"]++;
  if (subtract && nonzero && high - low <= 1) {
    cover[high == low ? "near, difference 0" : "near, difference 1"]++;
    if (!is_zero(r.sum) && result_exponent + 1 < high && exponent_of(r.sum) != 0) cover["near, shift over 1"]++;
  }
  bool away = false;
  bool tie = is_tie(op.a, op.b, &away);
  if (tie) cover[away ? "tie rounded up" : "tie rounded down"]++;
  if (subtract && nonzero && high - low >= 2 && result_exponent + 1 == high) {
    cover["far subtract, shift 1"]++;
    if (tie) cover["tie after shift 1"]++;
  }
  if (!subtract && nonzero && result_exponent == high + 1 && !(r.flags & 4)) {
    cover["add with carry out"]++;
    if (tie) cover["tie after carry out"]++;
  }
}

class Generator {
 public:
  explicit Generator(uint64_t seed) : rng_(seed) {}

  uint64_t bits() { return rng_(); }
  uint64_t below(uint64_t n) { return rng_() % n; }
  bool chance(unsigned percent) { return below(100) < percent; }
  uint64_t fraction() { return rng_() & 0xfffffffffffffull; }

  // finite value with a biased exponent in [lo, hi]
  uint64_t finite(uint64_t lo, uint64_t hi) {
    return pack(below(2), lo + below(hi - lo + 1), fraction());
  }

 private:
  std::mt19937_64 rng_;
};

const uint64_t specials[] = {
    0x0000000000000000ull, 0x8000000000000000ull,  // zeros
    0x0000000000000001ull, 0x8000000000000001ull,  // smallest subnormal
    0x0008000000000000ull, 0x800fffffffffffffull,  // subnormals
    0x000fffffffffffffull, 0x0010000000000000ull,  // subnormal and normal boundary
    0x8010000000000000ull, 0x0010000000000001ull,
    0x3ff0000000000000ull, 0xbff0000000000000ull,  // one
    0x3ff0000000000001ull, 0xbca0000000000000ull,  // one plus ulp, half ulp of one
    0x3ca0000000000000ull, 0x4340000000000000ull,
    0x7fefffffffffffffull, 0xffefffffffffffffull,  // largest finite
    0x7fe0000000000000ull, 0x7ca0000000000000ull,  // ulp of the largest
    0x7c90000000000000ull, 0xfc90000000000000ull,  // half ulp of the largest
    0x7ff0000000000000ull, 0xfff0000000000000ull,  // infinities
    0x7ff8000000000000ull, 0xfff8000000000000ull,  // quiet nans
    0x7ff8000000000123ull, 0x7fffffffffffffffull,
    0x7ff0000000000001ull, 0xfff4000000000000ull,  // signaling nans
    0x7ff7ffffffffffffull,
};

void add_specials(std::vector<Operands>& list) {
  for (uint64_t a : specials) {
    for (uint64_t b : specials) {
      for (int nulls = 0; nulls < 4; nulls++) {
        list.push_back({a, b, (nulls & 1) != 0, (nulls & 2) != 0, "special"});
      }
    }
  }
}

Operands random_case(Generator& gen) {
  Operands op{0, 0, false, false, ""};
  switch (gen.below(10)) {
    case 0: {
      op.a = gen.bits();
      op.b = gen.bits();
      op.kind = "random bits";
      break;
    }
    case 1: {
      // exponent difference 0 to 70
      uint64_t exponent = 1 + gen.below(2046);
      uint64_t diff = gen.below(71);
      op.a = gen.finite(exponent, exponent);
      op.b = pack(gen.below(2), exponent > diff ? exponent - diff : 0, gen.fraction());
      op.kind = "aligned";
      break;
    }
    case 2: {
      // near path, exponent difference 0 or 1 and opposite signs
      uint64_t exponent = gen.below(2047);
      uint64_t diff = gen.below(2);
      uint64_t keep = gen.below(53);
      uint64_t mask = keep == 0 ? 0 : ~0ull << (52 - keep + 1);
      op.a = pack(0, exponent, gen.fraction());
      uint64_t other = (op.a & mask) | (gen.fraction() & ~mask);
      op.b = pack(1, exponent >= diff ? exponent - diff : 0, other);
      if (gen.chance(50)) std::swap(op.a, op.b);
      if (gen.chance(50)) {
        op.a ^= 1ull << 63;
        op.b ^= 1ull << 63;
      }
      op.kind = "near";
      break;
    }
    case 3: {
      // exact cancellation and near cancellation
      op.a = gen.finite(0, 2046);
      op.b = op.a ^ (1ull << 63) ^ (gen.chance(50) ? 0 : gen.below(16));
      op.kind = "cancel";
      break;
    }
    case 4: {
      // the lowest set bit of b sits at the rounding position or next to it
      uint64_t exponent = 60 + gen.below(1980);
      uint64_t diff = 1 + gen.below(54);
      int place = static_cast<int>(diff) - 2 + static_cast<int>(gen.below(3));
      uint64_t fraction = gen.fraction() | (1ull << 52);
      if (place > 0) fraction = (fraction >> place) << place;
      if (place >= 0 && place <= 52) fraction |= 1ull << place;
      op.a = gen.finite(exponent, exponent);
      op.b = pack(gen.below(2), exponent - diff, fraction);
      if (gen.chance(30)) op.a |= 1;
      op.kind = "tie";
      break;
    }
    case 5: {
      // overflow region
      op.a = pack(0, 2040 + gen.below(7), gen.chance(30) ? 0xfffffffffffffull : gen.fraction());
      op.b = pack(0, 2040 + gen.below(7), gen.fraction());
      if (gen.chance(50)) {
        op.a ^= 1ull << 63;
        op.b ^= 1ull << 63;
      }
      if (gen.chance(20)) op.b ^= 1ull << 63;
      op.kind = "overflow";
      break;
    }
    case 6: {
      // subnormals and the boundary with normals
      op.a = gen.finite(0, 2);
      op.b = gen.finite(0, 2);
      if (gen.chance(30)) op.b = pack(gen.below(2), 0, gen.below(8));
      op.kind = "subnormal";
      break;
    }
    case 7: {
      // one special operand against a random one
      op.a = specials[gen.below(sizeof specials / sizeof specials[0])];
      op.b = gen.chance(50) ? gen.bits() : gen.finite(0, 2046);
      if (gen.chance(50)) std::swap(op.a, op.b);
      op.kind = "special mix";
      break;
    }
    case 8: {
      // long carry chains with all-ones fractions
      uint64_t exponent = 1 + gen.below(2045);
      uint64_t diff = gen.below(56);
      op.a = pack(gen.below(2), exponent, 0xfffffffffffffull ^ (gen.chance(50) ? 0 : gen.below(4)));
      op.b = pack(gen.below(2), exponent > diff ? exponent - diff : 0,
                  gen.chance(50) ? 0xfffffffffffffull : gen.fraction());
      op.kind = "carry";
      break;
    }
    default: {
      op.a = gen.finite(0, 2046);
      op.b = gen.finite(0, 2046);
      op.kind = "random finite";
      break;
    }
  }
  if (gen.chance(8)) op.a_null = true;
  if (gen.chance(8)) op.b_null = true;
  if (gen.chance(50)) std::swap(op.a, op.b);
  return op;
}

}  // namespace

int main(int argc, char** argv) {
  uint64_t count = 2000000;
  uint64_t seed = 1;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg.rfind("--count=", 0) == 0) count = std::strtoull(arg.c_str() + 8, nullptr, 0);
    if (arg.rfind("--seed=", 0) == 0) seed = std::strtoull(arg.c_str() + 7, nullptr, 0);
  }

  Verilated::randReset(2);
  Verilated::randSeed(static_cast<int>(seed));
  Verilated::commandArgs(argc, argv);

  std::vector<Operands> vectors;
  add_specials(vectors);
  Generator gen(seed);
  while (vectors.size() < count) vectors.push_back(random_case(gen));

  Vvred_fpadd* dut = new Vvred_fpadd;
  dut->clk_core = 0;
  dut->rst_core_n = 0;
  dut->scan_en = 0;
  dut->in_valid = 0;
  dut->eval();

  std::deque<Pending> pending;
  std::map<std::string, uint64_t> kinds;
  std::map<std::string, uint64_t> cover;
  const char* required[] = {"both null", "one null", "operand +0", "operand -0", "operand subnormal",
                            "operand largest finite", "operand infinity", "operand quiet nan",
                            "operand signaling nan", "overflow", "result subnormal", "subnormals give normal",
                            "exact cancellation", "near, difference 0", "near, difference 1",
                            "near, shift over 1", "far subtract, shift 1", "add with carry out",
                            "tie rounded up", "tie rounded down", "tie after shift 1", "tie after carry out"};
  uint64_t next = 0;
  uint64_t cycle = 0;
  uint64_t checked = 0;
  uint64_t mismatches = 0;
  uint64_t nulls = 0;
  uint64_t inexact = 0;
  uint64_t overflows = 0;
  uint64_t invalids = 0;
  uint64_t subnormal_results = 0;
  uint64_t zero_results = 0;

  auto report = [&](const char* what, const Pending& p, uint64_t sum, bool null, unsigned flags) {
    if (mismatches < 20) {
      std::printf("MISMATCH %s kind=%s a=%016" PRIx64 "%s b=%016" PRIx64 "%s expected=%016" PRIx64
                  " null=%d flags=%02x got=%016" PRIx64 " null=%d flags=%02x\n",
                  what, p.operands.kind, p.operands.a, p.operands.a_null ? "(null)" : "", p.operands.b,
                  p.operands.b_null ? "(null)" : "", p.expected.sum, p.expected.null, p.expected.flags, sum,
                  null, flags);
    }
    mismatches++;
  };

  while (next < vectors.size() || !pending.empty()) {
    if (cycle > vectors.size() * 4 + 100) {
      std::printf("FAIL timeout with %zu results outstanding\n", pending.size());
      return 1;
    }

    dut->clk_core = 0;
    dut->eval();

    // inputs for this cycle, with bubbles and some scan enable
    bool in_reset = cycle < 4;
    dut->rst_core_n = in_reset ? 0 : 1;
    dut->scan_en = (gen.below(100) < 5) ? 1 : 0;
    bool issue = !in_reset && next < vectors.size() && gen.below(100) < 85;
    dut->in_valid = issue ? 1 : 0;
    if (issue) {
      const Operands& op = vectors[next];
      dut->in_a = op.a;
      dut->in_b = op.b;
      dut->in_a_null = op.a_null;
      dut->in_b_null = op.b_null;
      unsigned carried = (gen.below(4) == 0) ? static_cast<unsigned>(gen.below(32)) : 0u;
      dut->in_flags = carried;
      pending.push_back({op, reference(op), cycle, carried});
      classify(op, pending.back().expected, cover);
      kinds[op.kind]++;
      next++;
    } else {
      dut->in_a = gen.bits();
      dut->in_b = gen.bits();
      dut->in_a_null = gen.below(2);
      dut->in_b_null = gen.below(2);
      dut->in_flags = static_cast<unsigned>(gen.below(32));
    }
    dut->eval();

    dut->clk_core = 1;
    dut->eval();

    // outputs of the edge that ends this cycle, four cycles after the inputs
    if (dut->out_valid) {
      if (pending.empty()) {
        std::printf("FAIL out_valid without a pending add at cycle %" PRIu64 "\n", cycle);
        return 1;
      }
      Pending p = pending.front();
      pending.pop_front();
      uint64_t sum = dut->out_sum;
      bool null = dut->out_null;
      unsigned flags = dut->out_flags;
      checked++;
      if (cycle != p.cycle + 3) {
        report("latency", p, sum, null, flags);
      } else if (null != p.expected.null) {
        report("null", p, sum, null, flags);
      } else if (null && flags != p.carried) {
        report("carried flags", p, sum, null, flags);
      } else if (!null && (sum != p.expected.sum || flags != (p.expected.flags | p.carried))) {
        report("value", p, sum, null, flags);
      }
      if (p.expected.null) nulls++;
      if (!p.expected.null) {
        if (p.expected.flags & 1) inexact++;
        if (p.expected.flags & 4) overflows++;
        if (p.expected.flags & 16) invalids++;
        uint64_t magnitude = p.expected.sum & ~(1ull << 63);
        if (magnitude == 0) zero_results++;
        else if (magnitude < 0x0010000000000000ull) subnormal_results++;
      }
    } else if (!pending.empty() && cycle > pending.front().cycle + 3) {
      report("missing", pending.front(), 0, false, 0);
      pending.pop_front();
    }
    cycle++;
  }

  dut->final();
  delete dut;

  for (const auto& entry : kinds) std::printf("kind %-24s %" PRIu64 "\n", entry.first.c_str(), entry.second);
  uint64_t missing_classes = 0;
  for (const char* name : required) {
    std::printf("class %-23s %" PRIu64 "\n", name, cover[name]);
    if (cover[name] == 0) missing_classes++;
  }
  std::printf("results: null %" PRIu64 ", inexact %" PRIu64 ", overflow %" PRIu64 ", invalid %" PRIu64
              ", subnormal %" PRIu64 ", zero %" PRIu64 "\n",
              nulls, inexact, overflows, invalids, subnormal_results, zero_results);
  if (missing_classes) std::printf("FAIL: %" PRIu64 " required classes not reached\n", missing_classes);
  bool failed = mismatches || checked != vectors.size() || missing_classes;
  std::printf("%s: %" PRIu64 " adds checked, %" PRIu64 " mismatches (seed %" PRIu64 ")\n",
              failed ? "FAIL" : "PASS", checked, mismatches, seed);
  return failed ? 1 : 0;
}
